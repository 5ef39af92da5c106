Integration notes
=================

Lionfish-DCC is one flat hard block, ``lionfish_dcc``, placed once per HBM3 channel, 64 in all.
You receive its routed GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC
from ``make views``, with the skew schedule report and the hold-buffer area figure. This page
lists what the top level must provide and what it may assume.

Views
-----

``make views`` writes these files to ``build/lionfish_dcc/views/`` from the final routed
database. ``make check-views`` compares a few arcs of each Liberty view with the block's own
timing at the same corner, and the abstract with the database.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``lionfish_dcc.gds``
     - the layout with fill, merged with the kit's cell layouts; the SRAMs are their LEF pins
       and obstructions, since the kit ships no layout for ``fakeram7_64x256``
   * - ``lionfish_dcc.lef``
     - the outline, every signal pin on its edge and layer, M1 to M7 obstructed over the whole
       outline, and the M8 and M9 straps as ``VDD`` and ``VSS`` pins
   * - ``lionfish_dcc_ss.lib``, ``lionfish_dcc_ff.lib``
     - timing models in functional mode at SS (0.63 V, 100 C) and FF, each written with its
       corner alone; the clock-to-output arcs include this block's clock tree
   * - ``lionfish_dcc.v``
     - the routed netlist with supply connections, without taps, decap and fill
   * - ``lionfish_dcc_ss.spef``, ``lionfish_dcc_ff.spef``
     - the extracted parasitics; the kit has one rule set, so both files are the same
   * - ``lionfish_dcc_func_ss.sdc`` and the three others of each mode and corner
     - the constraints as read, with the clock ports left without a driving cell
   * - ``skew_schedule.txt``
     - the skew schedule report from the routed database
   * - ``hold_buffer_area.txt``
     - the cell table with the hold-buffer share of standard-cell area

The Liberty models carry no on-chip variation, and they hold only the late clock-to-output of
each output. The block's early clock-to-output is 17 to 23 ps lower at SS and 9 to 13 ps lower
at FF (run release-4), so allow that much in a top-level hold check on these outputs.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``ch_rd_*``, ``ch_rd_credit``, ``ch_cmd_*``: the channel controller, which sits south of
       the block
   * - north
     - ``msh_*``: the mesh stop
   * - west
     - ``clk_mem``, ``clk_ring``, ``scan_clk``, ``rst_mem_n``, ``rst_ring_n``, ``ring_*``, ``scan_*``

Signals use M1 to M7. M8 and M9 carry only the block's supply straps, which the top-level grid
must join. The block's static IR drop is measured from bumps placed over its M9 straps, so the
top level owns no share of the 3% limit on the path through this block's grid; a top-level
grid that feeds the block differently must be analysed again.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``clk_mem``
     - 1.25 ns
     - from the HBM PLL, synchronous with the channel controller and the mesh stop's
       memory-side port
   * - ``clk_ring``
     - 10 ns
     - asynchronous to ``clk_mem``
   * - ``scan_clk``
     - 10 ns
     - shift mode only; ``scan_mode`` selects it at both domain roots inside the block

``rst_mem_n`` must be held low for at least 64 ``clk_mem`` cycles and ``rst_ring_n`` for at
least 8 ``clk_ring`` cycles. Both are synchronized inside the block. The channel controller and
the mesh stop must reset their link state with ``rst_mem_n``.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - reference
   * - ``ch_rd_*``, ``ch_cmd_credit_rd``, ``ch_cmd_credit_wr`` (inputs)
     - 810 ps input delay
     - mean clock arrival at the block's registers
   * - ``ch_cmd_*``, ``ch_rd_credit`` (outputs)
     - 810 ps output delay
     - the ``clk_mem`` pin, because commands run straight to the PHY at the die edge
   * - ``msh_*``
     - 560 ps input and output delay
     - mean clock arrival
   * - ``ring_*``
     - 5 ns
     - mean clock arrival of ``clk_ring``
   * - ``scan_in*``, ``scan_out*``
     - 5 ns in shift mode
     - mean clock arrival of ``scan_clk``
   * - ``ch_cmd_*``, ``ch_rd_credit`` (outputs), in shift mode
     - 5 ns output delay, with a minimum of 0
     - the ``scan_clk`` pin
   * - other functional inputs and outputs, in shift mode
     - 5 ns input and output delay, with a minimum of 0
     - mean clock arrival of ``scan_clk``

The channel outputs keep the pin reference in shift mode because the channel controller's
receiving registers stay clocked at the pin side during scan shift. This assumes that in shift
mode the controller clocks those registers from the same ``scan_clk`` edge that reaches this
block's ``scan_clk`` pin, with no more skew than its own tree gives in functional mode, and that
it does not capture ``ch_cmd_*`` or ``ch_rd_credit`` as commands while ``scan_mode`` is 1. If the
controller's test clock is balanced to a different point, time these outputs against that point
and let the block owner know, because hold at the pin then changes by the difference.

Every input port is captured straight into a register and every output port is driven
straight from a register. The channel outputs' registers are clocked early by the skew
schedule so that their 440 ps, clock insertion included, is met. Ports were timed with a
BUFx2_ASAP7_75t_L driver and a 10 fF load.

Protocol obligations
--------------------

The mesh stop and sockets must keep the rules listed in ``doc/interface.rst`` under "What the
mesh must guarantee", and the channel controller must perform commands to one set in the
order they leave the block. The block's deadlock freedom rests on those rules.
