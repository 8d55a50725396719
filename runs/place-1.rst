Placement 1: first placement at LANES = 1
==========================================

This run took the LANES = 1 netlist of ``synth-1`` through the floorplan,
macro and pin placement, the power grid, the scan swap, global placement,
stitching, legalization and timing repair (``make place``, 8 threads). Timing
is at the SS corner in function mode with ideal clocks, scan flip-flops,
clock gates, 5% derates on cells and nets, 10% on the macros and the 21 ps
setup uncertainty, all from ``constraints/sct_func.sdc``.

Outline
-------

The floorplan script sized the core from the netlist's cell area and the 16
macros at 63% utilization, as a 1.5:1 rectangle.

=================================== =====================
Figure                              Value
=================================== =====================
Die                                 375.84 x 250.56 um
Core                                371.52 x 246.24 um (91,483 um2)
Macro area                          44,688 um2
Placed cells (no taps or macros)    96,749
Utilization after repair            65.3%
SLVT share of placed cells          16.0% (15,445)
=================================== =====================

The macro rows end 311 um from the west edge, which leaves a 60 um column in
the east. The picture (``place-1.png``) shows the estimator and register file
packed into the north-east and south-east corners, under their pins, and the
lanes and windows spread along the band between the rows.

Timing
------

.. code-block:: text

   worst slack max -7.20
   tns max -9.87
   Startpoint: u_estimator.g_stream[1].code_q_a[0]$_DFF_P_
   Endpoint: u_estimator.g_stream[1].weight_b[11]$_DFF_P_
                                    -7.20   slack (VIOLATED)
   Startpoint: g_chain[1].g_lane[0].u_lane.g_component[1].product[0][2][12]$_DFF_P_
   Endpoint: g_chain[1].g_lane[0].u_lane.g_component[1].term[0][21]$_DFF_P_
                                    -2.67   slack (VIOLATED)

Only two endpoints miss. The worst is the estimator's weight (the squared decision magnitude), a 7-bit
square built as a chain of six full adders behind an input register with a
fan-out of 22. The second is a carry chain of the Farrow lane's branch sum.
Both are within the 5% of the period (36 ps) that this stage allows, so no
RTL change was made for them. They are the first candidates for the clock
tree stage's repair.

========================== ========== ===========
Figure                     synth-1    place-1
========================== ========== ===========
LANES                      2          1
Cells                      124,450    96,749 placed
WNS at SS (ps)             -27 (est.) -7.2
TNS at SS (ps)             -420,000   -9.9
========================== ========== ===========

Checks
------

* ``make check_floorplan`` passed: outline, utilization at the floorplan,
  macro edges and orientation, pin sides, supply pins on M7 only, sixteen
  chains with chain 15 on ``cfg_clk`` and no chain ending on a synchronizer's
  first stage.
* ``signoff run --early`` on ``placed.def`` is recorded in the runs table.
* Hold, congestion and routing were not checked in this run. The placer's
  hold repair inserted 9 buffers, but hold is judged only after the clock
  tree.
