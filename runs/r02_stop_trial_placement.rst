==============================================
R02 Trial placement of the stop at 122 x 61 um
==============================================

The stop was first placed in the plan's outline of 122.04 x 61.02 um at
depth 4. Placed utilization was 60.4%, above the window of 40 to 50% that
leaves room for the clock tree, repair buffers and the growth to a routed
54%, and the floorplan check failed on it::

    rclk      WNS    -26.4 ps  TNS      -51.1 ps (register endpoints)
    Design area 4265 um^2 60% utilization.

The port buffers (3,211 cells for the 3,287 port bits) had not been counted
in the plan's estimate. The outline was derived
again from the synthesized area at depth 6: 3,913 um2, plus 674 um2 for the
scan flip-flops, plus 20% layout growth, is 5,504 um2, which needs a core of
10,192 um2 at 54%. The outline became 145.80 x 72.90 um, still twice as wide
as tall.

The trial database failed the floorplan check with seven findings (outline,
utilization and pin spans), which is the check's recorded failure on a bad
input.
