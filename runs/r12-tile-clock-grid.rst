r12: the tile's clock skew, its S3 inverter cluster and its clock leaves
=======================================================================

The tile's setup margin and its static drop were both worked at placement and
in the clock tree, with the RTL of f0a9128, the constraints and the grid of r06
unchanged. The starting point is the layout of r06 and r10 (sign-off setup
+8.9 ps at SS, VSS drop 0.656%), rerun with ``--only slack,ir`` into
``build/so-base`` to read its paths and maps.

Setup margin
------------

All but six of the tile's 9,594 registers sit behind one of its 16 clock
gates, and the tree builder hangs every gate from the same level of the tree,
about 105 ps from the clock pin at SS, with a branch of two buffer levels
below each gate. In the layout of r10 the worst path, from ``s1[70]`` into
``u_decoder.s2_end_sum[34]``, is clocked at both ends within 2 ps of the same
time. What it loses is the spread between late and early clock on the 95 ps
that the two gates' branches do not share: sign-off times the launch at
204.7 ps late and the capture at 167.9 ps early, and the reconvergence credit
returns only the 17.3 ps of the shared part, so the clock costs this path
19.5 ps. Every S1 to S2 and S2 to S3 path pays the same, which is why they
were left with a few ps and moved by tens of ps with each placement (r09).

Two ways were tried at the clock tree stage on the placement of r06:

- A copy of each clock gate for every bin of 12 um of its registers (296
  copies, each in the register strip of its sinks). The tree builder hung the
  copies from separate branches, deeper than before: the worst S1 to S2 path
  then parted at 98 ps, its credit fell from 17.4 to 13.4 ps, and the slack
  after repair was +9.7 ps against +10.9. Not kept.
- Planned skew, kept. After the tree is built, the S1 gate (``u_main_gate``)
  is moved one level up the tree and sized so that its registers are clocked
  10 ps before the mean of all registers at SS, and the S3 gate
  (``u_residue.u_step_gate``) is sized for 3 ps after it. The size is chosen
  by timing each of 18 gate cells in place. The S1 registers can be early,
  since the inputs into S1 had 21 ps to spare; S3 is moved by little, since S3
  feeds the skid gate's enable, whose check lies at the top of the tree. The
  reason stands in ``flow/hrn_tile/cts.tcl``.

Sign-off reads the worst S1 to S2 path of the first layout (r1 below) with
8.5 ps of clock cost (launch 210.0 ps late, capture 188.8 ps early, credit
12.7 ps) instead of 19.5. In the final layout (r2) the sizing picked a slower
gate cell (ICGx6p67DC, RVT) for S1, whose own delay the derates then widen:
that path pays 16.2 ps to its clock (206.7 late, 180.9 early, credit 9.6) and
passes with +24.0 ps, on a shorter data path. Hold pays for the early S1:
repair adds more hold buffers, 3.5% of the cell area against 1.8%, within the
7% limit.

Static drop
-----------

Sign-off's worst VSS point in the layout of r10 (4.59 mV) lies in a cluster of
about 45 INVx2 cells within 3 um, the inverters that the S3 data flops
(``u_residue.s3_data``, whose scan flops have only QN) drive into the S4
multiplexers of all four slots. Under the virus every one of them switches
every cycle. Each of these 512 inverters now keeps four free sites on either
side in every placement step (``pad_data_inverters``), which spreads them from
46 to 30 within 3 um. With the instance powers of sign-off's run on r10, the
densest 4.32 x 2.16 um of the routed tile draws 0.29 mW before and 0.20 mW
after.

The first layout with both changes (``build/so-r1``) passed VSS (3.88 mV) but
failed VDD at 4.36 mV (0.622%), at two clock leaf buffers of 33 and 46
registers that stood one above the other, at the same point of the VDD rail
between them (70.1, 47.3 um). The tree's leaves now drive 32 registers at
most, which takes about a third off a full leaf buffer's current, for 398 clock
buffers instead of 310 (r2). VDD then passes (4.05 mV, at the root buffer),
but VSS fails by 0.08 mV at the north edge: 4.28 mV (0.611%) at ``input3387``
(73.3, 122.0 um), among the 641 input buffers, 109 of them in the
top row and 418 in the top five. In r1 the same edge read at most 3.9 mV, so
the figure there moves with each placement.

A trial padded the input buffers by four sites as well. It spread them to 46
in the top row, but moved the decoder's logic away from the north edge: global
route read -43.2 ps, and -36.8 ps after repair, on S1 to S2 (``s1[93]`` into
``u_decoder.s2_end_sum[35]``), so the route stage's gate stopped it. With one
site, placement read +6.5 ps, the tree +14.1 ps and global route +1.7 ps after
repair, but the routed tile missed hold by 1.1 ps in the flow (+7.1 ps setup),
and sign-off read r2's worst hold 4.9 ps below the flow's, so it was
not taken to sign-off. The VSS drop at the input buffers stays open; the next
step is a hold repair in the ECO stage on that placement, or straps over the
top rows judged at global route.

Results
-------

Sign-off figures come from ``--only slack,ir,drc,routing`` runs in the
tile's build folder (``so-base`` with slack and ir only); flow figures from
the stage logs. r1 is the layout of commit be4f47d, r2 that of 2e609bc.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 layout
     - r1
     - r2
   * - Setup at SS, sign-off (ps)
     - +8.9
     - +12.5
     - +21.4
   * - Hold at FF, sign-off (ps)
     - +1.4
     - +4.6
     - +0.7
   * - Static drop VDD, sign-off
     - 0.566% (3.96 mV)
     - 0.622% (4.36 mV)
     - 0.579% (4.05 mV)
   * - Static drop VSS, sign-off
     - 0.656% (4.59 mV)
     - 0.554% (3.88 mV)
     - 0.611% (4.28 mV)
   * - Router DRC, routing and drc checks
     - 0, pass (r10)
     - 0, pass
     - 0, pass (drc on 36 of 117 windows)
   * - Setup at SS, flow: placed, tree, global route repaired, routed (ps)
     - +21.2, +10.9, -8.4, +1.9
     - +18.3, +2.4, 0.0, +4.8
     - +18.3, +13.2, +7.2, +14.3
   * - Hold, flow, routed (ps)
     - +3.1
     - +5.1
     - +5.6
   * - Hold buffers, share of cell area
     - 1.80%
     - 3.17%
     - 3.52%
   * - Register clock arrival at SS, flow (ps)
     - 181.7 to 203.0
     - 188.3 to 221.0
     - 183.0 to 211.5

Worst setup paths at SS in sign-off (``timing/func/SS/setup.rpt``), before::

  s1[70]                       u_decoder.s2_end_sum[34]   0.0089
  u_decoder.s2_valid           u_residue.lower_limit[1]   0.0107
  s1[70]                       u_decoder.s2_data_sum[33]  0.0115
  s1[71]                       u_decoder.s2_end_sum[35]   0.0119
  s1[70]                       u_decoder.s2_data_sum[32]  0.0128

and in r2::

  u_decoder.s2_end_sum[19]     u_residue.lower_limit[5]   0.0214
  s1[71]                       u_decoder.s2_end_sum[34]   0.0240
  u_decoder.s2_seg[33]         u_residue.lower_limit[8]   0.0241
  s1[71]                       u_decoder.s2_end_sum[35]   0.0245
  u_decoder.s2_jump_data[99]   u_residue.lower_limit[0]   0.0267

The worst hold path of r2 at FF is an input, ``in_seg_delta[27]`` into
``skid[40]``, at +0.7 ps. The IR maps of r2 (``scripts/ir_map.py`` on
sign-off's voltage files) show the inverter cluster gone and the drop
along the north edge at 3 to 4.3 mV on VSS.

Not run
-------

The whole sign-off of the tile and the top's rebuild on the new tile's views
were not run: the tile's insertion delay and clock pin timing change, so the
top must be rebuilt and timed flat again. The project's skew check
(``make check-clock-skew``) needs the top's hand-off and was not run; the
tile's own spread comes from the flow's report at SS. Equivalence, the scan
chain files and the scan shift simulation were not rerun on this layout. No
grid was changed, so the shifters' M5 and M6 tracks are as in r06.
