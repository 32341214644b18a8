r01: first synthesis and the number of slots
============================================

Synthesis of the tile at the slow corner, with the project's synthesis script
(all three threshold flavours, register names kept, flops without a scan twin
barred), at commit 150ee66 with SLOTS set to 3 and to 4 in hrn_pkg
(``make synth-tile``).

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated miss of 640 ps
   * - 3
     - 33,766
     - 8,511
     - 5,024.3
     - 86 ps
   * - 4
     - 38,717
     - 9,594
     - 5,834.1
     - 95 ps

SLOTS = 4 lies 717 cells from the planned 38,000, SLOTS = 3 lies 4,234 below
it, so SLOTS stays at 4. Both fit the sign-off size bar (1.5 times 76,000).

The estimated miss is synthesis's own layout estimate before any repair. Its
latest path runs from the input register (s1) into the decoder's end-position
sums (u_decoder.s2_end_sum); placement with repair meets the clock (r02).

The top's own logic synthesizes to 74,431 cells (25,578 registers, 232 clock
gates) against the plan's 30,000. Each port holds about 3,100 flops of
staging: the ingress word and its skid entry, the egress output register and
its skid entry, the response buffer and the extractor's prepared pass. That
is more than the plan allowed for, and the plan's figure is corrected here
rather than the staging cut. The count lies above the specification's 60,000
but within the size bar of 90,000.
