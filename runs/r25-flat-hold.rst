r25: flat hold at FF, and the release run of 1.5
===============================================

Run r24 gave SIGNOFF PASS at both levels on the repaired response gap, but
the project's flat timing missed hold at FF by 1.09 ps (func, 12 ends) and
1.80 ps (shift, 34 ends). The misses were traced, the top's ECO and a new
touch-up stage were changed, and a clean checkout of both levels was built
and signed off again in one ``make signoff``.

Trace
-----

Every end that r24's flat timing reported at FF was a D pin of port 3's
egress skid register, fed straight from a tile output through the tile's
output buffer, with no hold buffer on the path; sign-off of the top gave the
same ends +1.6 to +1.7 ps. Timed both ways on r24's hand-off files in func
mode at FF (a session with the tiles' timing views and one flat, each
listing the worst hold path to each top end through a tile output), the
3,714 ends that both list read 0.7 to 4.4 ps worse flat than with the views
(median 2.5 ps; by tile, medians 1.6 to 2.6 ps). The same comparison for
the ends that the top's inputs drive gave a uniform 1.63 ps (func) and
1.91 ps (shift), the distance between the two references of the port
delays, which the flat lead already covers. The ECO of c351256 judged its
hold-buffer removal on the views, so it took out buffers on tile-output
paths that flat timing still needed.

Changes
-------

1. For its hold repair and for judging removals, the ECO gives the tiles'
   timing views an early derate of 0.92 in place of 0.95 in the fast
   scenes (5.3 ps on a 167 ps clock-to-output arc, more than the largest
   difference seen; 7429373). On a copy of r24's build rerun from the ECO
   stage, flat hold at FF came to +0.41 ps (func) and -0.26 ps (shift, 2
   ends): the tile-output ends met, but two ingress ends missed. Their
   first hold buffer had been removed; the net that the removal joined kept
   the aligned stage's parasitics until it was routed, and on the final
   extraction the end had 2.7 ps less hold than the ECO had given it.
2. The ECO stage now writes ``repaired``; its extraction and a flat clock
   measurement of it feed a touch-up stage (``flow/hrn_top/touchup.tcl``)
   that times the routed ECO on its own parasitics, pads the ends that
   miss the margin with the flat lead and the derate, and routes them
   (7d3d825). On the same copy: 40 ends, 49 buffers, flat hold at FF
   +1.79 ps in both modes, flat setup at SS +11.84 ps, router violations 0.
3. flat_timing left the pending list (9e9dcdb).

Release run
-----------

A clean clone of 9e9dcdb, with build/ an empty folder, ran ``make signoff
THREADS=8 CPUS=0-7`` from 16:31:45: both levels are SIGNOFF PASS, and every
own check passed (exit status 0 after 12,585 s). The tile came out as
in r24 (the same hand-off netlist, byte for byte), and the top's ECO and
touch-up as in the trial (40 ends, 49 buffers). CI's other steps (routed
checks, early checks of both placed levels, lane toggle, the bench at three
slots, equivalence of both final netlists) ran on the same build on CPUs 0
to 6 during the top's sign-off, all passing.

.. code-block:: text

   SIGNOFF PASS hrn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hrn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass hold_buffers_hrn_top: hold cells 6.14% of the top's own cell area against under 7%
   flat func slow: setup wns 11.84 tns 0.00 (0 endpoints), hold wns 13.29 tns 0.00 (0 endpoints)
   flat func fast: setup wns 165.43 tns 0.00 (0 endpoints), hold wns 1.79 tns 0.00 (0 endpoints)
   flat shift slow: setup wns 2601.25 tns 0.00 (0 endpoints), hold wns 10.95 tns 0.00 (0 endpoints)
   flat shift fast: setup wns 2780.63 tns 0.00 (0 endpoints), hold wns 1.79 tns 0.00 (0 endpoints)
   flat_timing met, not listed
   ir_scaled VDD: tile 0.672% + top 1.924% = 2.596% at x1.25 virus power against 3%
   ir_scaled VSS: tile 0.736% + top 2.196% = 2.932% at x1.25 virus power against 3%
   handoff sdc PASS: 8 files, tolerance 0.01 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
     - r25 (release 1.5)
   * - Sign-off setup at SS, tile / top
     - +4.1 / +2.8 ps
     - +4.1 / +2.8 ps
   * - Sign-off hold at FF, tile / top
     - +3.6 / +0.9 ps
     - +3.6 / +1.7 ps
   * - Flat hold at FF, func / shift
     - -1.09 / -1.80 ps (missed)
     - +1.79 / +1.79 ps
   * - Flat setup at SS, func
     - +11.83 ps
     - +11.84 ps
   * - Hold cells, tile / top
     - 2.20% / 5.98%
     - 2.20% / 6.14%
   * - Sum of drops at 1.25x, VDD / VSS
     - 2.596% / 2.932%
     - 2.596% / 2.932%
   * - Virus power, tile / block
     - 77.6 / 755.2 mW
     - 77.6 / 755.3 mW

What failed or went unchecked
-----------------------------

The tiles' timing views still read the ends that the tiles' outputs drive
up to 4.4 ps better than flat timing at FF; the flow allows for that by the
derate, but the views themselves were not changed, and the cause of the
difference inside write_timing_model's arcs was not traced. The derate was
set from the func-mode comparison at FF only; shift mode and the typical
corner were not compared. Sign-off's mutant survivors are those of r24:
tile 90, 95 and ``~fill_zero`` stuck at 1 (r15), top 25 (r15) and the tile's
``out_valid`` stuck at 0 in the logic of ``drained`` (argued, not shown by
a test). The build's hand-off constraints and clock arrival tables name the
run as 9e9dcdb-dirty, since the sign-off command's ``--record`` had written
runs/signoff.csv in the clone; doc/ carries the tables written again from
the same sessions with the run named r25.
