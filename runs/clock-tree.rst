Clock tree on the stitched database
===================================

The tree was built on the stitched database of commit 88992dc (scan chains
linked, SRAM clock pins disconnected) with the kit's tree builder and then
measured at the SS corner with the constraints re-read on the propagated
clocks. Arrivals are the latest rise arrival at each register and macro clock
pin, with the 5% late derate, wires estimated from placement on M5. The
exploratory runs were scripts in ``build/``, and the last row is
``make clock_tree`` on commit edb0285 measured by ``scripts/check_clocks.tcl``.

The stock tree clocked the ungated registers 431 to 512 ps after the pin. The
clock port drove the wire from the southwest corner to the tree's root at
the centre of the sinks (165.6 ps of port delay at 208.7 ps slew). The tree
builder put the 23 clock gates on a tree of their own and balanced it against
the register tree with 48 delay buffers, 25 of them in front of the divider's
gate:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 23 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 8371 sinks.
   [INFO CTS-0036]  inserted 48 delay buffers
        2   50.1  208.7  165.6  165.6 ^ clk (in)
        1    2.5   41.4   33.5  909.1 ^ u_divider.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The gated registers came out one gate and two buffer levels after the
ungated ones, about 110 ps late, and ``clk_axi`` reached its registers at
969 ps. A buffer was put at the pin and the clock buffers were made SLVT,
which brought the ungated registers to 335 to 464 ps. The tree stage then
bypasses every delay buffer, moves each clock gate to the tree net whose
arrival balances its branch against the ungated registers' mean, and gives
each SRAM clock pin a leaf buffer of its own, because a macro clock pin loads
25 fF and one hung on a register leaf came out 150 ps late.

.. list-table::
   :header-rows: 1

   * - Tree
     - Ungated registers (ps)
     - Gated registers (ps)
     - ``clk_axi`` (ps)
     - Skew over both clocks (ps)
   * - stock, LVT buffers
     - 431 to 512
     - 435 to 513
     - 968 to 971
     - 540
   * - pin buffer, SLVT buffers
     - 335 to 464
     - 338 to 477
     - 488 to 491
     - 156
   * - gates moved, SRAM leaf buffers, delay buffers bypassed
     - 340 to 389, all pins
     - within the same range
     - 362 to 365
     - 48.6 (50.1 at FF)

Skew and ``clk_axi`` insertion now meet their limits at both corners on this
estimate. Insertion at SS is 389 ps against 350 ps. The path to the latest
register runs through the pin buffer, two buffers that the tree builder puts
on the 190 um from the corner to the root, the root and five H-tree levels,
each 20 to 35 ps. Not tried yet: a shallower tree with larger leaf clusters,
and routing the root wire on M7. The measurements after routing, with
extracted parasitics, are in the first full pass's record.
