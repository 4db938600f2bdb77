================================
Ivinghoe-TCU integration notes
================================

Ivinghoe-TCU is one hardened ASAP7 block, placed under the stage tables of its
packet pipeline with its north edge facing them. The chip has four packet
pipelines and one copy of the block in each. These notes list what you receive
with the block and what the chip must provide. The ports, registers and the
stage-group contract are specified in the Ivinghoe-TCU interface
specification, and the floorplan and clocking in the Ivinghoe-TCU design plan.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the routed block, with the SRAM macros' layouts merged
   * - LEF
     - outline, pins in the order of the pin plan below, obstructions on M1
       to M7, supply pins on M9
   * - Liberty
     - timing model of the block, one file per corner, each written in a
       session with that corner alone and from constraints without a driving
       cell on the clock port
   * - Netlist and SPEF
     - the routed netlist and its parasitics, for flat timing
   * - SDC
     - constraints for ``func`` and ``shift``, arranged by clock and
       interface
   * - Bus plan
     - stations, layers and the measured latency of each stage-group port

Pin plan
========

The eight stage-group ports are on the north edge, group 0 westmost, each
centred in its eighth of the width so that it meets the stage pitch above.
Their pins are on M5 and M7. All other ports are on the west edge on M4 and
M6, with ``clk`` at the south end. Place the block so that the clock spine
reaches ``clk`` at the southwest corner.

.. list-table:: Bus plan by design, before routing
   :header-rows: 1

   * - Port
     - Station centre, fraction of the width from the west edge
     - Layers
     - Write bus, register stages from the staging read
     - Version, register stages from the version register
   * - ``sg0``
     - 1/16
     - M5, M7
     - 4
     - 3
   * - ``sg1``
     - 3/16
     - M5, M7
     - 4
     - 3
   * - ``sg2``
     - 5/16
     - M5, M7
     - 4
     - 3
   * - ``sg3``
     - 7/16
     - M5, M7
     - 4
     - 3
   * - ``sg4``
     - 9/16
     - M5, M7
     - 4
     - 3
   * - ``sg5``
     - 11/16
     - M5, M7
     - 4
     - 3
   * - ``sg6``
     - 13/16
     - M5, M7
     - 4
     - 3
   * - ``sg7``
     - 15/16
     - M5, M7
     - 4
     - 3

The latencies above are the register stages of the design, the same for
every port, against the limits of 6 and 5 cycles. The block has not been
routed yet, so no station position or latency has been measured. The bus plan
that comes with the hand-off views gives the measured figures of the routed
block in their place.

Timing at the ports
===================

The block's port budgets count from the mean clock arrival at its port
registers. The chip may use the external share below, and the block keeps the
rest of the period less 25 ps of setup uncertainty. Minimum delays are 0 on
all ports, and hold is checked at the fast corner as well.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External share
     - Left to the block
   * - ``upd_*``, in and out
     - ``clk``
     - 470 ps
     - 394 ps
   * - ``sg<g>_rtn_*``
     - ``clk``
     - 400 ps
     - 464 ps
   * - ``sg<g>_wr_*``, ``sg<g>_version``
     - ``clk``
     - 360 ps
     - 504 ps
   * - ``s_axi_*``, in and out
     - ``clk_axi`` (1,778 ps)
     - 890 ps
     - 863 ps
   * - resets, status, scan in ``func``
     - ``clk``
     - 50% in, 40% out
     - the rest

Each stage-group output comes from a register in its port station, and each
return input goes to one. The block's clock insertion delay is carried in the
Liberty model.

Clocking
========

Drive ``clk`` at 1.125 GHz in ``func`` and 250 MHz in ``shift``. The
AXI4-Lite clock is made inside the block. Run the AXI4-Lite master on ``clk``
and use ``axi_phase`` to find the edges of ``clk_axi``, as the interface
specification describes in its section "Clocks".

Power
=====

The supply pins are ``VDD`` and ``VSS`` on M9. The block's M8 and M9 straps
follow the chip grid's pattern, whose strap pitch, width and offset the chip
team must supply before the power grid is built. The block holds its
static IR drop to the limit of the design plan, measured from its M9 pins.
The drops of the levels add, so the chip's grid must deliver the supply at
those pins within the chip's share of the budget. The power that the block's
IR analysis assumes is given in the design plan, section "Trunk and power".

Stage groups
============

The chip's stage groups must meet the stage-group contract of the interface
specification, whose rules and sizes are not repeated here. The chip team's
work under it is the following:

- a response latency that is fixed and the same in all groups, programmed
  into ``RTN_LATENCY`` while the unit is idle
- a visible image and two pending sets in each stage, merged on arrival and
  applied at the version change
- the previous visible image for packets of the previous version, and a
  ``FLIP_GAP`` no shorter than the pipeline's packet latency
- room for the pending entries that the contract bounds

Resets
======

``rst_n`` is synchronous to ``clk`` and ``s_axi_aresetn`` to ``clk_axi``. The
chip's reset controller must do the following:

- hold each reset for its minimum time
- keep the stage groups' pending sets empty while ``rst_n`` is asserted
- at power-on, release ``rst_n`` first and ``s_axi_aresetn`` after the
  interval given
- apply ``rst_n`` after scan shift before functional use

The minimum times, the power-on interval, the behaviour of each reset alone
and the cycle counts to the first transfer are in the interface
specification, section "Resets".

Scan
====

The block has full scan over 16 chains, ``scan_in[15:0]`` to
``scan_out[15:0]`` on the west edge, shifted at 250 MHz with ``scan_en`` and
``scan_mode`` at 1. Tie both to 0 in functional operation. The SRAMs are not
on the chains.

.. list-table:: Scan chains, estimated before scan insertion
   :header-rows: 1

   * - Figure
     - Value
   * - Flops in the first synthesis
     - 11,523
   * - Chains
     - 16
   * - Flops per chain, balanced
     - about 720

Scan insertion has not been run on the current netlist, and its report
replaces these estimates.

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
width (1.6 um) along the strap under each pad, 10 points a pad. With these
bumps the block's static drop is 2.30% on VDD and 2.36% on VSS (limit 3%)
at 134 mW and 0.70 V, measured with the grid of the design plan, section
"Supply grid", on the routed database of the first full pass.
