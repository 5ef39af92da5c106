Runs tree-a to tree-f: clock tree trials on release-4's placement
================================================================

Run release-4 missed the insertion delay (361.0 ps at SS after the tree, 381.4 ps routed,
against 350 ps), and its scan shift took most of the hold buffers. These runs built the tree
again on release-4's placement database, one ``clock.tcl`` session each on four threads, with the
functional SDC of commit 02c60a2 and later. Each was judged by its log and by ``make
skew-report`` on the placement estimate. None was routed.

Where the time went
-------------------

The routed arrivals of release-4 (``arrivals.slow.txt``), grouped by the hub that feeds each sink,
showed that the late tail came from a few kinds of branch, not from the feeds' length:

=============================  =====  ========  ========
feed                           sinks  mean ps   max ps
=============================  =====  ========  ========
region 12 (tracker entries)    1,915     360.7     381.4
wide (gates of 288 registers
or more)                       3,379     348.4     375.1
region 11                        916     342.1     361.7
other regions, each            101 to  319.0 to  325.8 to
                               2,050     338.4     345.5
=============================  =====  ========  ========

The tracker's 30 entry gates (69 registers each, spread over the tracker) drove a second level of
leaf buffers, because their leaves spread beyond the branch reach of 60 um, and the gates of over
500 registers drove a third. Every other branch had one level and was padded to meet them. So
the insertion delay is set by the deepest branches, and a lower target alone cannot move it.

Trials
------

=======  ==========================================  =========  ======  =====  ==========  ======
run      change                                      insertion  skew    chan.  hold        cells
                                                     ps         ps      ps     buffers
=======  ==========================================  =========  ======  =====  ==========  ======
release  release-4's tree                            361.0      52.7    -75.3  7,172       65,215
tree-a   target 300 ps (from 326), 20 registers a    not built  not     not    not built   not
         leaf                                        further            built              built
tree-b   target 300 ps, a repeater every 70 um       not built  not     not    not built   not
         (from 120)                                  further            built              built
tree-c   clock gates copied per 72 registers         372.7      59.3    -94.7  9,129 with  67,192
         within 100 um                                                         the splits
tree-d   tree-c and the scan chains ordered by leaf  not        not     not    5,401 with  62,765
                                                     measured   meas.   meas.  the splits
tree-e   copies within 60 um, chains ordered by      348.8      64.2    -88.6  3,648       63,380
         leaf
tree-f   tree-e with each copy's leaves built after  350.2      40.1    -92.1  3,308       62,186
         every copy has its registers
=======  ==========================================  =========  ======  =====  ==========  ======

Insertion and skew are at SS on the placement estimate, the channel command group's offset
likewise (planned -100 ps), and the hold buffers are those of the tree stage's own repair.
tree-c and tree-d counted the scan split buffers with them, as release-4's report did (1,776
there); the later runs count the delay cells alone.

- tree-a and tree-b were stopped after the alignment passes. With a 300 ps target, 102 of 190
  branches stayed more than 10 ps off it, the worst 59.2 ps late (tree-a): the slow branches
  above stayed where they were. More repeaters made every feed slower, 312.6 ps mean before
  any padding against 295.5 ps (tree-b).
- tree-c copied each gate with the same enables, one copy per cluster of registers. Its
  clusters of up to 100 um still needed a second and third leaf level, and the insertion grew.
- tree-d ordered the scan chains leaf by leaf after the tree: hops between leaves fell from
  9,276 to 2,308, and the hold buffers from 9,129 to 5,401.
- tree-e limited a copy to the branch reach, 60 um, so that one leaf level serves it, but the
  first cluster of each gate still carried leaves built for all of its registers.
- tree-f built the leaves of each copy after the registers were shared out. Every branch then
  has one level, 87 of 779 branches lie more than 10 ps off the target, the worst 22.6 ps
  (``clock: pass 8`` in its log), and the skew report reads::

      corner    sinks  mean ps  skew ps  insertion ps  max slew ps
      slow      12021    327.9     40.1         350.2         54.2
      fast      12021    225.3     35.9         248.1         37.1

tree-f's settings are those of commit 3a88416 (``clock_gate_registers`` 72,
``clock_gate_diameter`` 60, ``scan_reorder.tcl``), used from run release-6 on. The gate copies
cost 589 ICGx5 cells (189 um2) and save the second and third leaf levels; the cell count at the
tree fell by 3,029 against release-4, most of it hold buffers.

Not checked here
----------------

None of these trees was routed; release-4 added 20.4 ps of insertion delay and 24.6 ps of skew
between the estimate and the routed database, and run release-6 measures that for tree-f. The
scan chains of tree-d to tree-f were traced only by the flow's own walk; ``make scan-sim`` runs
on the routed database of the release run.
