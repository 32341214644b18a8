r07: flat timing of the block and the clock arrival spread
==========================================================

The top is timed flat, with each of the eight tiles from its routed netlist
and its own extracted parasitics instead of its timing view. There is one
layout tool session per mode and corner (scripts/flat_timing.tcl). Each
session reads the kit's cells at that corner, links hrn_top with its module
hierarchy and reads the top's SPEF. The tile's SPEF is then read once for
each instance (``read_spef -path u_tile<p>``). The session then reads the
top's constraints of that mode with the clock tree marked as built, so that
port delays count from the mean clock arrival, and times with propagated
clocks, 5% derates and CRPR. ASAP7 has one extraction, so the same SPEF
serves both corners. The func sessions also measure the clock arrival at
every register clock pin (scripts/clock_skew.tcl). Targets, inputs and
limits are in scripts/timing_checks.mk::

  make flat-timing check-clock-skew CPUS=10-11 THREADS=2 \
    FLAT_TOP_NETLIST=build/scratch-handoff/hrn_top.v FLAT_TOP_SPEF=build/scratch-handoff/hrn_top.spef \
    FLAT_TILE_NETLIST=build/scratch-handoff/hrn_tile.v FLAT_TILE_SPEF=build/scratch-handoff/hrn_tile.spef \
    FLAT_DIR=build/flat-timing/scratch

The inputs were the copies in build/scratch-handoff, which were written from
the earlier routed databases of both levels. The figures are that layout's,
not those of the layouts now being built. Each session took about a
minute on two cores and 2.4 GB.

Every driver that has loads must have parasitics. The extraction leaves out
178 drivers (22 in each tile, 2 at the top), and every one of them is an
output that drives nothing: unused CON and SN outputs of full adders, and
one tie cell. These are not counted.

Slack
-----

Slack in ps. Setup includes recovery and the clock-gating checks, and hold
includes removal.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Violating endpoints
     - Worst setup path
   * - func, slow
     - +1.86
     - 0
     - +8.38
     - 0
     - 0
     - u_tile2/s1[70] to u_tile2/u_decoder.s2_end_sum[34], inside the tile
   * - func, fast
     - +149.79
     - 0
     - +2.03
     - 0
     - 0
     - egr_ready[6] to g_port[6].u_extractor.outstanding
   * - shift, slow
     - +16.04
     - 0
     - +8.38
     - 0
     - 0
     - rst_n to u_reset_sync.first_stage (maximum delay)
   * - shift, fast
     - +278.21
     - 0
     - +2.03
     - 0
     - 0
     - rst_n to u_reset_sync.first_stage (maximum delay)

The worst hold paths in both modes are scan shift paths, from a QN output
to the next SI input, because the case analysis on scan_en does not remove
the SI check. At the fast corner the worst hold is at the top
(g_port[4].u_ingress.main_word[578] to main_word[587], +2.0 ps), and the
worst inside a tile is +3.8 ps (u_tile1/s1[77] to u_tile1/skid[76]).

In shift mode the reset input leaves 16 ps. Its port delay of 2,000 ps
counts from the reference register's clock arrival (578 ps), although the
bound of 2,640 ps ignores clock latency::

  2000.0 2577.6 ^ input external delay
  ...
  2640.0 2640.0   max_delay
                  16.0   slack (MET)

Clock arrival spread
--------------------

The spread is the latest less the earliest arrival of the active clock edge
at register clock pins. Arrivals are propagated, at the session's corner,
with the derates that the constraints set. It is taken within one side of
the analysis (late against late, early against early), and the larger of
the two is checked. Every register counts, including the 101,912 of 102,330
that are behind one of the 360 clock gates. The gates themselves are not
registers and are not counted. The limits are 60 ps inside a tile and
120 ps across the block (Design plan, Clock tree).

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst tile, late / early
     - Block, late / early
     - Top's own registers, late / early
     - Block, latest late less earliest early
   * - slow
     - 23.0 / 22.4 (u_tile0)
     - 47.6 / 43.8
     - 34.1 / 30.3
     - 119.1
   * - fast
     - 25.3 / 20.3 (u_tile1)
     - 37.7 / 31.7
     - 20.1 / 18.0
     - 77.9

The eight tiles have the same spread to 0.1 ps. Between tiles, only the
arrival at each tile's clock pin differs, from 522.3 ps (u_tile0) to
546.9 ps (u_tile6) for the earliest late arrival at slow. The earliest
registers are u_tile0's u_ctrl.count at slow and its u_residue.s3 stage at
fast. The latest are u_tile6/ready_q and skid_valid at slow and
u_tile6/u_ctrl.last_beat at fast.

If the spread were instead taken as the latest late less the earliest early
arrival, it would include the derates' gap of about 70 ps over a 500 ps tree.
On that measure the block reads 119.1 ps at slow and each tile 94 to 98 ps,
which is over the tile limit. That figure is written in the report and is
not checked.

Layout of 29cb98f
-----------------

The same sessions on the hand-off of the layouts built with commit 29cb98f
(the tile as in r06, the top with the RTL of f0a9128 and hold repair by the
two largest delay cells), ``make flat-timing check-clock-skew``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Hold TNS
     - Hold endpoints
   * - func, slow
     - +1.86
     - +8.41
     - 0
     - 0
   * - func, fast
     - +163.92
     - -1.30
     - -24.27
     - 46
   * - shift, slow
     - +12.09
     - +2.40
     - 0
     - 0
   * - shift, fast
     - +275.29
     - -3.27
     - -331.73
     - 306

Every hold miss is an ingress data input into its staging register, held
by one HB3xp67 (``ing_data[1053]`` to ``g_port[2].u_ingress.skid_word[29]``,
-1.3 ps in func and -3.3 ps in shift). Flat, the port delays count from the
mean arrival over all 102,330 registers, the tiles' included, while the
top's own hold repair counts from the mean of its own registers, with a
margin of 2 ps. The flat reference lies a few ps earlier, and the inputs
that the top's repair left within 2 ps of its own bound miss by as much.
In shift mode the D pins are timed although scan_en selects SI. The miss
stands in signoff/pending as flat_timing.

The spread is within the limits: worst tile 23.0 ps at slow (u_tile1) and
25.3 ps at fast (u_tile4), block 41.3 ps at slow and 31.5 ps at fast.

Fault trials
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - flat-timing
     - tile SPEF path to a file that does not exist
     - ``stat: cannot statx ...missing.spef``, make stops before any session
   * - flat-timing
     - an empty tile SPEF
     - ``[ERROR STA-1670] ... syntax error at the end of the file``, the session and make fail
   * - flat-timing
     - the tile SPEF cut after 23,339 of its 46,681 nets (func, slow)
     - ``FAIL func slow: 175432 loaded drivers without parasitics``, and setup -4.05, hold -52.60, ``FAIL flat_timing``
   * - check-clock-skew
     - the same cut SPEF
     - ``FAIL func slow: 175432 loaded drivers without parasitics``, although its spreads (40.75 and 113.47) are within the limits
   * - flat-timing
     - SLACK_MARGIN=5
     - ``FAIL flat_timing: missed and not listed in the pending file``
   * - check-clock-skew
     - TILE_SKEW_LIMIT=20, BLOCK_SKEW_LIMIT=40
     - ``FAIL clock_skew_tile`` and ``FAIL clock_skew_block``, missed and not listed
   * - flat-timing, check-clock-skew
     - a pending file that lists flat_timing and clock_skew_tile, with the targets met
     - ``FAIL flat_timing: listed in the pending file but met; remove the row``, and the same for clock_skew_tile
   * - flat-timing
     - the same pending file with SLACK_MARGIN=5
     - ``flat_timing missed, listed``, passes
   * - both checks
     - func.slow.log without its summary line
     - ``FAIL func slow: no summary line in ...``, exit 1

Not checked
-----------

- The typical corner, and the spread in shift mode.
- Slew, capacitance and fanout. These are left to sign-off.
- The second read of the parasitics after the constraints guards against a
  port load that is set after them. On these inputs one read and two gave
  the same slacks and the same output port paths.
- The flat tile's hold against the tile timed alone. The worst hold inside
  a tile here (+3.8 ps at fast) is above the tile's own sign-off figure of
  +1.35 ps, but the two runs do not time the same ports.
