==========================================
R01 First synthesis of the stop partition
==========================================

The first ORFS synthesis of ``ring_stop`` at the slow corner gave 18,759
cells at an injection queue depth of 4, against the estimate of 21,000. The
depth sets the burst that an agent injects without back-pressure, not the
peak rate, so it was set from the count. The stop was synthesized at depths
5 and 6 with the same settings, and the counts are given in the table below.

========  ========  ==========  ===========
Depth     Cells     Flip-flops  Area (um2)
========  ========  ==========  ===========
4         18,759    8,017       3,450
5         19,456    8,629       3,651
6         20,744    9,241       3,910
========  ========  ==========  ===========

Depth 6 comes nearest 21,000 and is the default. The flip-flop count is well
above the first estimate of 5,900, because the ingress buffer and the egress
FIFO hold whole packets (580 bits each). The synthesis report reads::

    20744 3.91E+03 cells
     9241 ...        DFFHQNx1_ASAP7_75t_L

The top's own logic was counted at the same time (29,877 cells including the
24 macros and hardened stops), twice the estimate of 15,000 and below the
specification's ceiling. SLVT cells were 8.9% of the stop and 17.9% of the
top, under the cap of 32%.
