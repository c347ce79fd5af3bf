# =============================================================================
# Makefile : build and run the ring protocol models with rumur
# =============================================================================

BUILD   ?= ../build/protocol
THREADS := 2
TIMEOUT := 300
RUMUR   := rumur --threads $(THREADS) --deadlock-detection off
CC      := gcc
CFLAGS  := -O2 -mcx16
,       := ,

# =============================================================================
# Checks that must pass
# =============================================================================

PASS := messages messages_one_source messages_credit_floor \
        messages_one_source_credit messages_limit messages_limit_two_source \
        pipeline pipeline_deep pipeline_same_lane pipeline_limit

messages:                    MODEL := messages

messages_one_source:         MODEL := messages
messages_one_source:         SET   := SOURCES=1 CREDIT_LIMIT=3 ADMIT_FLOOR=2

messages_credit_floor:       MODEL := messages
messages_credit_floor:       SET   := CREDIT_LIMIT=3 ADMIT_FLOOR=3

messages_one_source_credit:  MODEL := messages
messages_one_source_credit:  SET   := SOURCES=1 CREDIT_LIMIT=2 ADMIT_FLOOR=2

messages_limit:              MODEL := messages
messages_limit:              SET   := SOURCES=1 CREDIT_LIMIT=4 ADMIT_FLOOR=2 LIMIT_LOW=2

# Two sources with a written limit fit the time limit only without the liveness
# proof, with two packets outstanding and three sequence numbers.
messages_limit_two_source:   MODEL := messages
messages_limit_two_source:   SET   := CREDIT_LIMIT=4 LIMIT_LOW=3 OUTSTANDING_MAX=2 SEQ_COUNT=3
messages_limit_two_source:   SAFETY_ONLY := yes

pipeline:                    MODEL := pipeline
pipeline:                    SET   := TAG_BOUND=16

# Three packets outstanding a source do not fit the liveness proof in the time limit.
pipeline_deep:               MODEL := pipeline
pipeline_deep:               SET   := OUTSTANDING_MAX=3 TAG_BOUND=16
pipeline_deep:               SAFETY_ONLY := yes

pipeline_same_lane:          MODEL := pipeline
pipeline_same_lane:          SET   := SAME_LANE=true TAG_BOUND=16

# One source, because two with a written limit do not fit the time limit. A
# limit of 6 leaves room under it for the margin of SOURCES + 3.
pipeline_limit:              MODEL := pipeline
pipeline_limit:              SET   := SOURCES=1 CREDIT_LIMIT=6 ADMIT_FLOOR=2 LIMIT_LOW=2 TAG_BOUND=16

# =============================================================================
# Checks that must find their counterexample
# =============================================================================

FAIL := messages_floor_below messages_one_source_floor_below \
        messages_three_source_floor_below messages_credit_below \
        messages_one_source_credit_below messages_claim_any messages_end_on_write \
        messages_limit_old messages_limit_two_source_old messages_limit_margin \
        pipeline_holder_order pipeline_claim_holdoff pipeline_return_aside \
        pipeline_limit_old pipeline_limit_margin

DEADLOCK := invariant "buffer full with no packet to release" failed

messages_floor_below:              MODEL  := messages
messages_floor_below:              SET    := ADMIT_FLOOR=2
messages_floor_below:              EXPECT := $(DEADLOCK)

messages_one_source_floor_below:   MODEL  := messages
messages_one_source_floor_below:   SET    := SOURCES=1 CREDIT_LIMIT=3 ADMIT_FLOOR=1
messages_one_source_floor_below:   EXPECT := $(DEADLOCK)

messages_three_source_floor_below: MODEL  := messages
messages_three_source_floor_below: SET    := SOURCES=3 CREDIT_LIMIT=4 ADMIT_FLOOR=3
messages_three_source_floor_below: EXPECT := $(DEADLOCK)

messages_credit_below:             MODEL  := messages
messages_credit_below:             SET    := CREDIT_LIMIT=2
messages_credit_below:             EXPECT := $(DEADLOCK)

messages_one_source_credit_below:  MODEL  := messages
messages_one_source_credit_below:  SET    := SOURCES=1 CREDIT_LIMIT=1 ADMIT_FLOOR=2
messages_one_source_credit_below:  EXPECT := $(DEADLOCK)

messages_claim_any:                MODEL  := messages
messages_claim_any:                SET    := CLAIM_ANY=true
messages_claim_any:                EXPECT := $(DEADLOCK)

messages_end_on_write:             MODEL  := messages
messages_end_on_write:             SET    := END_ON_EJECT=false
messages_end_on_write:             EXPECT := invariant "reservation names a flit still on the ring" failed

messages_limit_old:                MODEL  := messages
messages_limit_old:                SET    := SOURCES=1 CREDIT_LIMIT=4 ADMIT_FLOOR=2 LIMIT_LOW=2 DRAIN_LIMIT=false
messages_limit_old:                EXPECT := $(DEADLOCK)

messages_limit_two_source_old:     MODEL  := messages
messages_limit_two_source_old:     SET    := CREDIT_LIMIT=4 LIMIT_LOW=3 OUTSTANDING_MAX=2 SEQ_COUNT=3 DRAIN_LIMIT=false
messages_limit_two_source_old:     EXPECT := $(DEADLOCK)

messages_limit_margin:             MODEL  := messages
messages_limit_margin:             SET    := SOURCES=1 CREDIT_LIMIT=4 ADMIT_FLOOR=2 LIMIT_LOW=2 DRAIN_MARGIN=1
messages_limit_margin:             EXPECT := invariant "out-of-order flits leave a slot for every source under the limit in force" failed

pipeline_holder_order:             MODEL  := pipeline
pipeline_holder_order:             SET    := STOPS=4 CREDIT_LIMIT=6 TAG_BOUND=16 HOLDER_FIRST=false
pipeline_holder_order:             EXPECT := holder passed its destination with its slot set aside

pipeline_claim_holdoff:            MODEL  := pipeline
pipeline_claim_holdoff:            SET    := CLAIM_HOLDOFF=false
pipeline_claim_holdoff:            EXPECT := claim reached the top while a reservation is held

pipeline_return_aside:             MODEL  := pipeline
pipeline_return_aside:             SET    := RETURN_ASIDE=false
pipeline_return_aside:             EXPECT := holder ejected into a general slot while its slot is set aside

pipeline_limit_old:                MODEL  := pipeline
pipeline_limit_old:                SET    := SOURCES=1 CREDIT_LIMIT=4 ADMIT_FLOOR=2 LIMIT_LOW=2 TAG_BOUND=16 DRAIN_LIMIT=false
pipeline_limit_old:                EXPECT := $(DEADLOCK)

pipeline_limit_margin:             MODEL  := pipeline
pipeline_limit_margin:             SET    := SOURCES=1 CREDIT_LIMIT=6 ADMIT_FLOOR=2 LIMIT_LOW=2 TAG_BOUND=16 DRAIN_MARGIN=2
pipeline_limit_margin:             EXPECT := $(DEADLOCK)

# =============================================================================
# Targets
# =============================================================================

.PHONY: all pass fail clean $(PASS) $(FAIL)

all: pass fail

pass: $(PASS)

fail: $(FAIL)

# Each check rewrites the constants of its model, then passes only on the
# expected outcome. A time-out, a crash or any other result fails.
$(PASS) $(FAIL): messages.m pipeline.m
	@mkdir -p $(BUILD)
	@cp $(MODEL).m $(BUILD)/$@.m
	@for setting in $(SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -Eq "^  $$name +: " $(BUILD)/$@.m || { echo "$@: no constant $$name"; exit 1; }; \
	  sed -i -E "s/^(  $$name +: ).*;/\1$$value;/" $(BUILD)/$@.m; \
	done
	@$(if $(SAFETY_ONLY),sed -i '/^liveness/$(,)$$d' $(BUILD)/$@.m)
	@$(RUMUR) -o $(BUILD)/$@.c $(BUILD)/$@.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$@.log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, time-out after $(TIMEOUT) s"; exit 1; \
	$(if $(EXPECT),\
	elif [ $$status -eq 1 ] && grep -qF '$(EXPECT)' $(BUILD)/$@.log; then \
	  echo "$@: counterexample found as expected$(,) $$states in $$seconds s"; \
	else \
	  echo "$@: FAIL$(,) expected '$(EXPECT)'$(,) exit $$status"; exit 1; \
	fi,\
	elif [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	  echo "$@: pass$(,) $$states in $$seconds s"; \
	else \
	  echo "$@: FAIL$(,) exit $$status$(,) see $(BUILD)/$@.log"; exit 1; \
	fi)

clean:
	rm -rf $(BUILD)
