Integration notes
=================

Lionfish-DCC is one flat hard block, ``lionfish_dcc``, placed once per HBM3 channel, 64 in all.
You receive its routed GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC
from ``make views``, with the skew schedule report and the hold-buffer area figure. This page
lists what the top level must provide and what it may assume.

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
   * - functional inputs and outputs, in shift mode
     - 5 ns input and output delay, with a minimum of 0
     - mean clock arrival of ``scan_clk``

Every input port is captured straight into a register and every output port is driven
straight from a register. The channel outputs' registers are clocked early by the skew
schedule so that their 440 ps, clock insertion included, is met. Ports were timed with a
BUFx2_ASAP7_75t_L driver and a 10 fF load.

Protocol obligations
--------------------

The mesh stop and sockets must keep the rules listed in ``doc/interface.rst`` under "What the
mesh must guarantee", and the channel controller must perform commands to one set in the
order they leave the block. The block's deadlock freedom rests on those rules.
