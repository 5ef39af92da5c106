Run trial-d30: 30 tracker entries on a resized outline
========================================================

Releasing an entry only once ``msh_rsp`` has accepted its response lengthens the hit loop
from 28 to 30 cycles, so ``TRACKER_DEPTH`` went from 28 to 30 to keep one line a cycle
(commit 4357851). The run took that RTL through placement with ``make place THREADS=4`` in a
build folder of its own.

The first floorplan on the old 246.24 x 164.16 um outline gave 52.97% of the core to cells and
macros, one point over the 52% start::

    floorplan cell area: 8033.6 um2
    floorplan macro area: 12448.8 um2
    floorplan utilization, cells and macros: 52.97 %

The outline was grown to 248.67 x 165.78 um (614 rows, still 1.5:1), which brings the same
cells to 51.94%, and the run was repeated from the floorplan. The worst placed path at SS with
ideal clocks now ends on the write credit counter, not on the read credit counter, whose two
sums are now computed side by side::

    c1_payload[0]$_DFF_P_/CLK -> ... -> u_channel_out.write_count[5]$_DFF_P_/D
    1181.01   data arrival time
    1183.89   data required time
       2.88   slack (MET)

=====================  ===========  ===========
figure                 place-d28    trial-d30
=====================  ===========  ===========
synthesized cells      46,348       48,626
placed instances       50,868       53,671
cell area, placed      8,159.5 um2  8,620.6 um2
utilization, placed    53.29%       53.40%
setup WNS at SS        -5.4 ps      +2.9 ps
hold WNS (ideal)       -10.7 ps     -11.3 ps
SLVT share             0.13%        0.66%
=====================  ===========  ===========

The poison marker (commit b09cec7) came after this run, and no clock tree was built on it.
