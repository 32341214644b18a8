r03: faults found by the bench on the first RTL
===============================================

The first complete RTL passed nine of the eleven bench runs. Two runs failed
on every port.

Latency behind growth
---------------------

test=directed, three back-to-back words of 28-byte packets at +48 (the plan
review's case): latency 13 with ing_ready and egr_ready high throughout::

  edge 90  in [0-27 sop eop +48][28-55 sop eop +48][56-63 sop +48]
  edge 91  in [0-19 eop][20-47 sop eop +48][48-63 sop +48]
  edge 92  in [0-11 eop][12-39 sop eop +48][40-63 sop +48]   seventh packet's first byte
  edge 105 seventh packet's start presented on the egress: 105 - 92 = 13 > 11

Cause: the ingress staging lowered ing_ready only when its skid entry filled,
so a wait behind a word that growth spreads over several cycles did not show
at the port. Fix: ing_ready also falls after any cycle in which the staging
holds its word, and the tile's in_ready falls at every front stall. After the
fix no packet of this case counts, because ing_ready falls inside each
packet's window, and the longest latency over all runs is 10 (test=reset).

A response behind a cut packet
------------------------------

test=limits: request R1 outstanding, a data packet P open on the egress, and
the next start on the port a configuration packet R2, which cuts P::

  word A  [data 20 sop eop][R1 read][P sop, 28 bytes]
  word B  [P 2 bytes]
  word C  [R2 read sop eop][data 40 sop eop][data sop ...]

The extractor held R2 until R1's response had left, and the responder waited
for the egress to come between packets, which P's missing end never gave. The
port hung. Fix: the extractor tells the responder that the port is held at a
start of packet, and the responder may then insert the response once the
tile has offered no word for 32 consecutive cycles with out_ready high. The
interface specification states the rule (Configuration, Ordering).

A fault of the bench
--------------------

After the first fix the bench still required some of the seven packets above
to count. By the specification none can, since every front stall lowers
ing_ready; that requirement was removed from the bench.
