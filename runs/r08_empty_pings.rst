=======================================
Run 8: sixteen empty pings in a row
=======================================

A bench run written to answer a surviving mutant (the saturation of the
empty-ping count) sent 16 strobes with no complete snapshot between them. It
was first part of ``test=ping_edges`` and now ends ``test=backpressure``.

.. code-block:: text

   sap_top:bench:test=ping_edges  16 pings in a row without a complete
   snapshot give only 15 closing sweeps, so the first of them never closes,
   DISCARDED reads 3584 and the next ping does not reach the stream

Diagnosis: the snapshot buffer counted empty pings in 4 bits and saturated at
15, so the sixteenth empty ping got no sweep and the top waited for ever for
the first one's soundings.

Fix: the count and the sequencer's copy of it are 8 bits wide (commit
514bc86), and the specification bounds the empty pings in a row at 255. The
sweep's ping number still counts modulo 16. The run then passed with the
rest.

The rebuild exposed a second fault. Timing-driven global placement put a
buffer on one series-bank output (A_DOUT[39], then A_DOUT[55] on the next
try), and the bank-branch stage stopped on 63 registers for 64 outputs. The
nets from each bank's outputs to its registers are now held out of all
buffering before placement.

============================================ ========== ==========
Figure                                       Run 6      Run 8
============================================ ========== ==========
partition cells, synthesized                 33,201     33,437
partition registers                          5,530      5,546
partition setup slack, routed (flow)         +1.358 ns  +1.372 ns
top setup slack, routed (flow)               +1.120 ns  +1.605 ns
flat setup slack, slow corner                +1.179 ns  +1.372 ns
flat hold slack, fast corner                 +0.060 ns  +0.037 ns
bank branches                                pass       pass
hold into every SRAM input                   pass       pass
============================================ ========== ==========
