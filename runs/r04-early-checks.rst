r04: early sign-off checks of the placed levels
===============================================

``signoff run --early`` on each level's placed DEF judges the constraints
(sdc, constrained, exceptions) in both modes at every corner, and the taps.

First tile run: sdc failed on every port. The tile's configuration gave no
port budgets, so each input and output delay, driver and load was unbounded::

  fail input_delay/func: cfg_req_data[0], ... and 631 more: no [[timing.port]] gives input_ns
  fail output_delay/func: cfg_rsp_data[0], ... and 664 more: no [[timing.port]] gives output_ns

Fix: the tile's configuration holds the plan's boundary budgets (the share of
the period outside the tile: 55% on in_* and cfg_req_*, 50% on in_ready, 45%
on out_* and cfg_rsp_*, 30% on out_ready, rsp_gap_req and rst_n, and 40%
on scan ports and in shift mode). The next run passed lock, placement,
exceptions, constrained and sdc (SIGNOFF PARTIAL, 39,692 timed endpoints,
about 4 minutes).

First top run: stopped at every timing check, since no typical timing view
of the tile existed (``corner TT: there is no file build/hrn_tile/hrn_tile_typical.lib``).
Fix: the tile's abstract stage writes a typical view as well, in a session of
its own. The next run failed sdc in shift mode only::

  fail driver/shift: ing_data[0], ... and 4805 more: driven by BUFx2_ASAP7_75t_L, and the specification has BUFx4_ASAP7_75t_L
  fail load/shift: ing_ready[0], ... and 5 more: 2 fF (above 0 and at least 4)

The shift constraints had copied the func drivers and loads of the MAC and
packet-buffer interfaces, which the specification binds only in func. Fix:
in shift every top input has the BUFx4 driver and every output 4 fF. The top's
early run takes about 17 minutes, most of it in the timing audit of each
mode.
