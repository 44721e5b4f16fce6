=============================
Run 12: sap_top signed off
=============================

The sign-off command ran every check on the top at commit 30a60ba, built on
the partition signed off in run 11 and streamed without time stamps, with
9 cores, in 58 minutes, and recorded its figures in runs/signoff.csv.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 10 s
   PASS  slack        45 of 45 items passed, 86 s
           note: timed by the project's Liberty views as given, not flat: sap_sector
   PASS  clocks       16 of 16 items passed, 167 s
   PASS  power        4 of 4 items passed, 286 s
   PASS  ir           2 of 2 items passed, 359 s
   PASS  lvs          11 of 11 items passed, 524 s
           note: black boxes, not checked inside: sap_sector (passed in
           build/signoff/sap_sector/report.json)
   PASS  mutants      2 of 2 items passed, 748 s
   PASS  drc          3 of 3 items passed, 3510 s
           note: decks.extra_rules = false holds only over 10,000 cells, and
           this design has 8,905: the extra rules were run
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sap_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Worst slack items of the ``func`` mode:

.. code-block:: text

   setup/func/slow_1p08V_125C  1.5036 ns, snd_tready to u_stream_formatter.snd_tdata[49]/D
   hold/func/fast_1p32V_m40C   0.095711 ns, u_sounding_store.write_data[47]/Q to
                               u_sounding_store.u_sounding_store1_ram.g_256x64.u_macro/A_DIN[47]
   recovery/func/slow_1p08V_125C  2.0118 ns
   removal/func/fast_1p32V_m40C   0.73607 ns

================================== ============
Figure                             Run 12
================================== ============
setup slack                        +1.504 ns
hold slack                         +0.096 ns
cells, synthesized (own logic)     3,853
cell area (own logic)              153,241 um2
power at the workload              128.9 mW
wire length                        1,485,580 um
timed endpoints                    7,814
================================== ============

The setup path is the sounding port's ready input under its port budget, and
the hold path the sounding store's write data into its SRAM. The drc check
counted 8,905 cells at this level, below the 10,000 at which the setting
without the extra rules applies, so the kit's extra rules ran and passed.
The setting and its comment, which said that they were left out, were
removed in commit 25ca1ff, and the top's sign-off was run again on that
commit (run 13).
