r05: the project's own checks on bad inputs
===========================================

Each check that the project writes was run once on an input that it must
reject.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Floorplan and scan (scripts/check_floorplan.tcl)
     - the placed tile with the pins of in_data[0] and in_data[8] swapped
     - ``FAIL pin_order_in_data 1 pins out of bit-plane order``, CHECK FAIL
   * - Floorplan and scan
     - the tile's floorplan DEF, before the chains are stitched, as the placed layout
     - ``FAIL chain_ends`` (every chain ends nowhere) and ``FAIL chain_balance``, CHECK FAIL
   * - Equivalence of the placed tile
     - the placed tile with the A1 and B inputs of one AO21 swapped
     - NOT-EQUIVALENT, first difference at in_ready, make fails
   * - Equivalence of the placed top
     - the same swap on one gate of the top
     - NOT-EQUIVALENT, first difference at egr_data[3584], make fails
   * - Equivalence with a 5-second budget
     - the unchanged tile
     - INCONCLUSIVE, make fails
   * - Placed slack (scripts/check_slack.py)
     - a log with ``placed: wns -3.2 tns -5.5`` and no pending row
     - ``FAIL hrn_tile: negative slack not listed``, exit 1

On the unchanged placed levels the floorplan check passes every item at both
levels (tile: 62.0% utilization, chains of 2,398 and 2,399 flops; top: eight
tiles in one row, widest channel 8.02 um, 4.99:1, 32 chains of 3,196 to 3,200
flops), and both equivalence targets prove equal in under a minute.
