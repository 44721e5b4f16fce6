=========================================
Run 2: sounding ready path into the fit
=========================================

The first synthesis of the whole partition, with the search and the other
units together, missed the period by about 7 ns on one path and relaxed the
rest of the clock with it.

.. code-block:: text

   Startpoint: sdg_ready (input port, 4.0 ns input delay)
   through:    u_search.u_fit output_free -> finish_done -> start
               -> hold_release -> in_ready -> u_sums -> u_cordic enables
   Endpoint:   u_search.u_cordic pipeline registers

Diagnosis: the search's output register refilled in the cycle in which
``sdg_ready`` was seen, so the port's ready chained through the fit
sequencer, the holding register and the stall of the whole read pipeline.

Fix: a skid register behind the output register (commit 7001770). The
sequencer now waits on the skid register's valid bit alone, and ``sdg_ready``
only selects the output register's next value. All twelve bench runs passed
unchanged.

================================== ============== ==============
Figure                             Before         After
================================== ============== ==============
worst path at synthesis            about -7 ns    -1.46 ns
worst endpoint at synthesis        sdg_ready path u_cordic.x3[16]
placed setup slack (slow, func)    not placed     +1.394 ns
================================== ============== ==============

The remaining synthesis miss is two CORDIC iterations in one stage, estimated
before any repair with wires by fan-out. Placement with repair met it (run 3).
