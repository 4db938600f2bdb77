================================
Ivinghoe-TCU integration notes
================================

Ivinghoe-TCU is one hardened ASAP7 block of 385.614 by 128.52 um, placed
under the stage tables of its packet pipeline with its north edge facing
them. The chip has four packet pipelines and one copy of the block in each.
The block's signals use M1 to M7, and its M8 and M9 straps carry the chip's
supply grid. The ports, registers and the stage-group contract are specified
in the Ivinghoe-TCU interface specification, the floorplan and clocking in
the Ivinghoe-TCU design plan, and the trunk to the stage-group ports as
routed in the Ivinghoe-TCU bus plan.

The sign-off run of the tenth release attempt (``make signoff`` of commit
4df05d6) gave SIGNOFF PASS, and every one of the project's own checks passed
on the same database. That run judged stages built earlier and kept by their
content stamps. The block counts as signed off once one ``make signoff``
from an empty build folder gives the same, and that build has not been run. Every figure in these
notes comes from the final database of the tenth release attempt (trim stage
of commit ce6e89d, RTL of commit a0496e7) and the command named with it.

Hand-off views
==============

You receive the views that ``make views`` writes into ``build/views`` from
the final database.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``tcu.gds``
     - the routed block with the standard cells' layouts merged. The kit has
       no layout of its SRAMs, so each of the 16 SRAMs is an empty cell with
       the name of its macro (``fakeram_256x128``, ``fakeram_256x64``,
       ``fakeregfile_128x64``, ``fakeram7_64x28``), which your GDS must
       fill. Metal fill, the seal and the bumps are left to the chip.
   * - ``tcu.lef``
     - the abstract: outline, the 2,770 signal pins on the floorplan's layers
       and positions, ``VDD`` and ``VSS`` on their M8 and M9 straps, and
       every layer from M1 to M9 obstructed over the block
   * - ``tcu_ss.lib``, ``tcu_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``tcu_ss_min.lib``, ``tcu_ff_min.lib``
     - the models' minimum-delay companions, for hold
   * - ``tcu.v``, ``tcu.spef``
     - the routed netlist without taps and fillers, and its parasitics. The
       kit's extraction rules have one corner, so one SPEF serves SS and FF.
   * - ``tcu_func.sdc``, ``tcu_shift.sdc``
     - the constraints of the two modes with the clock tree built and
       propagated, the port references measured on the routed block at both
       corners and written out, so that they need no helper script

Pins
====

The eight stage-group ports lie on the north edge in pipeline order, group 0
westmost. Each group's 295 pins are spread evenly over its eighth of the core
width (about 0.158 um apart), alternating between M5 and M7 from M5 at the
west end of the group. Within a group the pins run west to east in this
order, each bus from bit 0 upward:

``wr_op``, ``wr_ver``, ``wr_table``, ``wr_index``, ``wr_mask``, ``wr_data``,
``rtn_ok``, ``rtn_data``, ``version``

The pin range of each group is listed in the bus plan, section "Stations".
The other 410 pins lie on the west edge, alternating between M4 and M6, in
this order from south to north:

``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``,
``stat_irq``, ``stat_busy``, ``axi_phase``, ``s_axi_aresetn``, the AXI4-Lite
channels (``aw``, ``w``, ``b``, ``ar``, ``r``), ``upd_valid``,
``upd_ready``, ``upd_data``

Every signal pin is 0.192 um deep from the block's edge and as wide as its
layer's wire. ``make check-views`` checks the LEF's pins against the
database and the north edge against this order.

Clock
=====

``clk`` enters at the southwest corner, at (0, 2.316) um on M4, and the tree
starts with a ``BUFx16f`` beside the pin. Bring the chip's clock spine to that
pin. ``clk_axi`` is made inside the block, and no clock leaves it. The
insertion delay and skew below are the latest arrival at the register and
SRAM clock pins, with 5% late derate and the routed SPEF, one corner per
session.

.. list-table:: Clock insertion and skew (``scripts/check_clocks.tcl``, ``make check-clocks``, tenth release attempt, trim stage of commit ce6e89d)
   :header-rows: 1

   * - Clock figure
     - Limit
     - SS
     - FF
   * - ``clk`` insertion, earliest to latest
     - 350 ps
     - 265.3 to 326.7 ps
     - 164.0 to 235.7 ps
   * - ``clk_axi`` insertion, latest
     - 420 ps
     - 277.4 ps
     - 167.8 ps
   * - skew over both clocks
     - 80 ps
     - 61.3 ps
     - 72.4 ps

Every figure is within its limit. Sign-off's clocks check holds the port
registers' clock arrival within 44.45 ps of their mean, and it passes at
every corner, with 37.1 ps at SS, 37.0 ps at TT and 39.3 ps at FF (the last
at ``u_trunk.g_port[6].u_station.out_data[115]``). Clock slew at TT is
50.2 ps against 60 ps. The timing models carry the insertion as minimum and
maximum clock-tree arcs on ``clk``. Balance the chip's tree to them and time
the ports from the models or flat.

Timing at the ports
===================

Port budgets
------------

The port budgets count from the mean clock arrival at the block's port
registers, and ``tcu_func.sdc`` names for each port the register clock pin
nearest that mean. The chip may use the external share, and the block keeps
the rest of the period less 25 ps of setup uncertainty. Minimum delays are 0
on every port, and hold is checked at both corners.

.. list-table:: Functional mode, ``clk`` at 889 ps
   :header-rows: 1

   * - Ports
     - Clock
     - External share, in and out
   * - ``upd_*``
     - ``clk``
     - 470 ps
   * - ``sg<g>_rtn_*``
     - ``clk``
     - 400 ps
   * - ``sg<g>_wr_*``, ``sg<g>_version``
     - ``clk``
     - 360 ps
   * - ``s_axi_*``
     - ``clk_axi`` (1,778 ps)
     - 890 ps
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``
     - ``clk``
     - 445 ps
   * - ``stat_irq``, ``stat_busy``, ``axi_phase``, ``scan_out``
     - ``clk``
     - 356 ps

.. list-table:: Scan shift mode, ``clk`` at 4 ns
   :header-rows: 1

   * - Ports
     - Clock
     - External share, in and out
   * - every port
     - ``clk``
     - 1,600 ps

The measured slack of each stage-group port at SS and FF is in the bus plan,
section "Port slack". On the tenth release attempt, trim stage of commit
ce6e89d, every stage-group port meets its budgets at SS and FF.

Timing models
-------------

Each model was written with its corner alone loaded, from
``constraints/model.sdc``, the functional mode without a driving cell on any
input. The model's arcs therefore hold none of the driver's delay, and you
add your own. The session gave every input but the clock the transition of
the ``BUFx4_ASAP7_75t_R`` that the port budgets assume (14.7 ps at SS, 6.4 ps
at FF), and the clock a sharp edge. The arcs hold no derate, so apply
your OCV to the model as to a cell.

``write_timing_model`` keeps one clock-to-output delay for each output, the
latest, and the kit's smaller minimum pin capacitances make the earliest
arrival up to 47.0 ps sooner at SS and 23.6 ps at FF (``make views``, tenth
release attempt, trim stage of commit ce6e89d). The ``_min`` companion holds
the earliest. Read both, so that hold at the stage groups uses it:

.. code-block:: tcl

   read_liberty -max build/views/tcu_ff.lib
   read_liberty -min build/views/tcu_ff_min.lib

A clock generated inside the block cannot be a pin of the model, so the model
times the AXI4-Lite ports against ``clk`` through the divider's clock gate.
Time them at the chip as ``clk_axi`` sees them: with a multicycle path of two
``clk`` cycles for setup and one for hold, launched and captured in the cycles
that ``axi_phase`` marks.

``make check-views`` times every port of the routed netlist with its SPEF
and of each model with its companion in ``sta``, under the same conditions,
and fails when one port slack is more than 7 ps apart or the median more than
1 ps.

On the views of the tenth release attempt, trim stage of commit ce6e89d,
the check passes at both corners.

.. list-table:: Model against flat timing (``scripts/check_views.py``, ``make check-views``, tenth release attempt, trim stage of commit ce6e89d)
   :header-rows: 1

   * - Corner
     - Port slacks compared
     - Result
     - Largest difference
   * - SS
     - 11,020
     - pass, median +0.4 ps setup and -0.3 ps hold
     - +4.0 ps and -4.0 ps at ``sg1_wr_op[0]``
   * - FF
     - 11,020
     - pass, median +0.3 ps setup and -0.3 ps hold
     - +4.5 ps and -4.4 ps at ``sg1_wr_op[0]``

The model was written with a sharp edge at ``clk``, so a slow edge from the
chip's spine delays the block's clock a little more than the model shows.
For sign-off of the chip, time the block flat from ``tcu.v``, ``tcu.spef``
and ``tcu_func.sdc``. On the sign-off run of the tenth release attempt,
commit 4df05d6, the slack check found setup met by 4.0 ps at SS and hold met
at every corner (worst 2.3 ps at FF). The worst setup path ends at the
address of an undo SRAM (``u_undo.g_bank[2]``), so its figure is an
estimate.

Supply grid
===========

``VDD`` and ``VSS`` are pins on the block's M8 and M9 straps, which follow
the chip grid's pattern. The straps below are read from the database by
``scripts/views_lef.tcl`` (in ``build/views/logs/lef.log``) on the final
database of the tenth release attempt, trim stage of commit ce6e89d. Offsets
run from the block's lower-left corner to the near edge of the first strap.

.. list-table:: Chip-grid straps (``make views``, tenth release attempt, trim stage of commit ce6e89d)
   :header-rows: 1

   * - Layer
     - Net
     - Direction
     - Straps
     - Width
     - Pitch
     - First strap at
   * - M8
     - ``VSS``
     - horizontal
     - 12
     - 1.6 um
     - 10.8 um
     - y = 3.36 um
   * - M8
     - ``VDD``
     - horizontal
     - 11
     - 1.6 um
     - 10.8 um
     - y = 8.76 um
   * - M9
     - ``VSS``
     - vertical
     - 35
     - 1.6 um
     - 10.8 um
     - x = 7.68 um
   * - M9
     - ``VDD``
     - vertical
     - 34
     - 1.6 um
     - 10.8 um
     - x = 13.08 um

Your grid must continue these straps over the block and reach them at the
bump points of section "Bump plan". The block's static IR drop is held to 3%
per rail from those points, and the drops of the levels add, so the chip's
grid must deliver the supply there within the chip's share of the budget. On
the sign-off run of the tenth release attempt, commit 4df05d6, the ``ir``
check gives the block's own drop as 2.29% (16.0 mV) on ``VDD`` and 2.35%
(16.5 mV) on ``VSS``, within the limit, both largest at
``u_checker.g_way[1].u_way.u_macro``. The analysis took the block's power
as 135 mW at 0.70 V, SRAMs included. The SRAM power that the analysis assumes is given in the design plan,
section "Trunk and power".

Resets
======

``rst_n`` is synchronous to ``clk`` and resets the core. ``s_axi_aresetn`` is
synchronous to ``clk_axi`` and resets the AXI4-Lite slave alone. The chip's
reset controller must do the following:

- at power-on, assert both, release ``rst_n`` first, and keep
  ``s_axi_aresetn`` asserted for at least two more rising edges of
  ``clk_axi``, because the phase of ``clk_axi`` is set at the release of
  ``rst_n``
- hold ``rst_n`` for at least 8 cycles of ``clk`` and ``s_axi_aresetn`` for at
  least 2 rising edges of ``clk_axi``
- empty the stage groups' pending sets while ``rst_n`` is asserted
- after scan shift, apply both resets as at power-on

``rst_n`` alone drops every open and staged transaction, drives every
``sg<g>_wr_op`` to idle and every ``sg<g>_version`` to 0 in the same cycle,
and returns the registers to their reset values. The interface
specification, section "Core reset alone", gives the edge from which each
output holds its reset value. ``clk_axi`` and
``axi_phase`` keep running, and the AXI4-Lite ready outputs stay low until the
core is out of reset. Rewrite the configuration after it. ``s_axi_aresetn``
alone abandons the AXI4-Lite transfer in progress, while configuration,
counters and traffic go on. The cycle counts from each release to the first
transfer accepted are in the interface specification, section "Resets".

Scan
====

The block has full scan over 16 chains from ``scan_in[15:0]`` to
``scan_out[15:0]`` on the west edge, 11,746 flops in chains of 731 to 736,
shifted at 250 MHz with ``scan_en`` and ``scan_mode`` at 1. One load takes
736 cycles (2.94 us). Every flop inverts the bit that it shifts, so a chain
of odd length delivers the complement of its input. Tie ``scan_en`` and
``scan_mode`` to 0 in functional operation. The SRAMs are not on the chains.
Shift mode is timed from ``tcu_shift.sdc``, with 1,600 ps of each 4 ns
period left to the chip on every port. On the tenth release attempt, trim
stage of commit ce6e89d, ``make check-scan`` traced all 16 chains in the
routed netlist and shifted 1,728 cycles through them with no mismatch.

Change ``scan_en`` between shift and capture only inside the window below,
counted from a rising edge of ``clk`` at the block's pin. Inside it every
scan flop's ``SE`` pin and every clock gate's test enable meets setup before
the next edge and hold after this one at SS and FF. ``make check-scan-enable``
times ``scan_en`` to those 11,769 pins in shift mode with its case analysis
lifted, a 0 ps input delay and the routed SPEF.

.. list-table:: Window for changing ``scan_en`` (``scripts/check_scan_enable.tcl``, tenth release attempt, trim stage of commit ce6e89d)
   :header-rows: 1

   * - Corner
     - Earliest change
     - Latest change
   * - SS
     - 194.9 ps
     - 2,937.7 ps
   * - FF
     - 124.6 ps
     - 3,179.4 ps
   * - both
     - 194.9 ps
     - 2,937.7 ps

.. list-table:: Shift-mode port slack, worst bit (``scripts/shift_port_table.py``, tenth release attempt, trim stage of commit ce6e89d)
   :header-rows: 1

   * - Ports
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``scan_in``
     - 2,173.5 ps
     - 2,257.0 ps
     - 7.5 ps
     - 1.1 ps
   * - ``scan_out``
     - 1,932.6 ps
     - 2,093.6 ps
     - 128.7 ps
     - 57.5 ps
   * - every other port but ``scan_en`` and ``scan_mode``
     - 1,993.5 ps
     - 2,162.3 ps
     - 17.0 ps
     - 6.9 ps

Every shift-mode port meets setup and hold at SS and FF on the routed SPEF.
Note that ``scan_in`` keeps only 1.1 ps of hold slack at FF.

Blockages and keep-outs
=======================

The LEF obstructs M1 to M9 over the rectangle from (0, 0.037) to
(379.134, 128.52) um, so the chip routes no signal across the block, and
places nothing inside its outline. The strip east of x = 379.134 um is the
block's own margin and holds no shape. Leave a routing channel north of the
block for the 2,360 stage-group pins on M5 and M7, at about 0.158 um pitch,
and one west of it for the 410 pins on M4 and M6. Place the stage tables'
port registers above their groups' pin ranges, because each port's budget
leaves 360 to 400 ps outside the block.

Rebuilding the views
====================

Run ``make views -j3 THREADS=1`` after ``make gds``. It writes the LEF, both
SDC files and one model per corner, each in its own session, and copies the
GDS, netlist and SPEF. On a database copied from another build folder, add
``-o build/flow/final.odb`` so that make takes it as it is. Then run
``make check-views``, and ``make check-views-cases`` to see the check refuse
its three bad inputs. On the tenth release attempt, trim stage of commit
ce6e89d, the five sessions ran one after another in 7.9 minutes (``make -k
own-checks`` within ``make signoff THREADS=14``), and the check took 140 s.

What was not verified
=====================

- The sign-off run did not rebuild the block from an empty build folder.
  Make found every stage of the tenth release attempt's database current
  for commit 4df05d6 by its content stamp and judged that database as it
  stood.
- The views were not used in a chip-level flow. ``make check-views`` read
  the LEF against the database and timed both models and the routed
  netlist with its SPEF in ``sta``, and ``tcu_shift.sdc`` was read by
  ``sta`` for the shift-mode port table. ``tcu_func.sdc`` was written but
  not read back. The GDS was not compared with the LEF beyond what the
  sign-off run's LVS and DRC did on the block.
- The timing models cover the functional mode only. Shift mode has no
  model, so time it flat.
- The SRAMs have typical views only, so every figure of a path through one
  is an estimate, the worst setup path at SS included.
- The model's arcs do not depend on the input slope, and its clock-to-output
  tables depend on the load alone, so a driver much slower than a BUFx4 moves
  the flat figures away from the model's.
- The AXI4-Lite multicycle relation at the chip has not been timed here.
- DRC ran on 102 of the die's 507 windows that sign-off draws.

Bump plan
=========

The block's IR figure assumes that the chip feeds its M9 straps from a
flip-chip bump array laid out as below. If the chip's bump plan differs, the
block's drop must be computed again with the chip's bumps
(``scripts/bumps.tcl`` writes the points that the IR analysis uses).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bump pitch of each net
     - 43.2 um in x and in y (four M9 strap pitches)
   * - Rail alternation
     - staggered: the VSS lattice is offset by 21.6 um in x and y from the
       VDD lattice, so VDD and VSS alternate along each diagonal and the
       nearest bumps are 30.5 um apart
   * - Pad
     - 16 um across, on the pad layer over M9
   * - VDD bump centres, from the die's lower-left corner
     - x = 16.58 + 43.2 i, y = 10.80 + 43.2 j (27 on the block)
   * - VSS bump centres
     - x = 38.18 + 43.2 i, y = 32.40 + 43.2 j (24 on the block; the last
       column lies past the east edge)
   * - Landing
     - each pad is centred 2.7 um beside one M9 strap of its own net and
       joins that strap over its whole 16 um height; the other net's strap
       under the pad is not joined
   * - Chip grid under the pads
     - M8 and M9 straps 1.6 um wide, 10.8 um pitch for each net, the two
       nets 5.4 um apart; VDD M9 straps centred at x = 13.88 + 10.8 k

The IR analysis holds each net's supply ideal at points spaced one strap
width (1.6 um) along the strap under each pad, 10 points a pad, which gives
270 points for ``VDD`` and 232 for ``VSS``. The drops in section "Supply
grid" were computed from these points by the sign-off run of the tenth
release attempt, commit 4df05d6. On the same database ``make check-bumps``
found that the 502 points that ``scripts/bumps.tcl`` writes match those of
the sign-off configuration.
