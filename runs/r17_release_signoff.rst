===========================================
Run 17: release 1.0.1 at the release bars
===========================================

The release commit e004823, which sets VERSION to 1.0.1, was cloned afresh
with ``build/`` linked to an empty folder, and ``make signoff RELEASE=1
THREADS=9`` rebuilt both levels, ran ``signoff run --release`` on each, with
the record check against runs/signoff.csv, and then ran the own checks. It
ended with exit 0 after 15,232 s (254 minutes). No row stands in a
pending list at either level.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1172 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sap_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 10250 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sap_top: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff RELEASE=1 exit 0, wall 15232 s

The layouts are those of release 1.0, so the sign-off's figures are those
of runs 15 and 16: partition setup +1.361 ns and hold +0.094 ns, top setup
+1.456 ns and hold +0.083 ns, 128.75 mW for the whole design. The kit's
DRC took 1,172 s at the partition (without its extra rules, as at
every release of over 10,000 cells) and 10,250 s at the top, with them,
about twice the time of run 16 on the same GDS, which made the run 254
minutes long against 110.

Hand-off
========

``make handoff`` wrote the views of both levels, and its constraint check
read each delivered SDC file (two modes at three corners a level) in an
OpenSTA session with only the hand-off netlist, that corner's SPEF and the
Liberty of the cells, memories and, at the top, partitions. The worst setup
and hold slacks and their endpoints, over all paths and over port paths,
equalled those of the project's files read as the sign-off reads them:

.. code-block:: text

   func setup at slow, all paths: project +1.3611 ns at u_series_store.bank1_q[9]$_DFF_P_/D, hand-off +1.3611 ns at u_series_store.bank1_q[9]$_DFF_P_/D, +0.000 ps
   func hold at fast, all paths: project +0.0937 ns at u_snapshot_buffer.delay_data[63]$_DFF_P_/D, hand-off +0.0937 ns at u_snapshot_buffer.delay_data[63]$_DFF_P_/D, +0.000 ps
   PASS hand-off SDC of sap_sector: 2 modes at 3 corners within 1 ps, 70 s
   func setup at slow, all paths: project +1.4562 ns at u_stream_formatter.snd_tdata[58]$_DFFE_PP0P_/D, hand-off +1.4562 ns at u_stream_formatter.snd_tdata[58]$_DFFE_PP0P_/D, +0.000 ps
   func hold at fast, all paths: project +0.0835 ns at u_top_config.return_data[123]$_DFF_P_/SCD, hand-off +0.0835 ns at u_top_config.return_data[123]$_DFF_P_/SCD, +0.000 ps
   PASS hand-off SDC of sap_top: 2 modes at 3 corners within 1 ps, 28 s

``make handoff-repeat`` built the hand-off a second time from the same
databases, and all 32 files had the same bytes. A separate build of the same
commit gave the same manifest. ``make handoff-compare`` held the new
manifest to release 1.0's, committed in doc/handoff/ (the rows of the other
Liberty, SPEF and SDC files are left out below, each ``different`` or
``only in``):

.. code-block:: text

   file                      old bytes  new bytes  result
   sap_sector.gds             47482434   47482434  equal
   sap_sector.lef               153223     153223  equal
   sap_sector.v                7684779    7684779  equal
   sap_sector_slow.lib          817784     817648  different
   sap_sector_rcmax.spef      55755883   40551211  different
   sap_sector.sdc                 4075          -  only in old
   sap_top.gds                76519538   76519538  equal
   sap_top.lef                  964567     964567  equal
   sap_top.v                  10276919   10276919  equal
   sap_top_rcmax.spef         14584717   15012632  different
   sap_top.sdc                    7225          -  only in old
   PASS 6 files that must be equal are equal

The GDS, LEF and netlists of both levels keep release 1.0's bytes. The other
views differ for the reasons below.

======================= ==========================================================
Files                   Why they differ from release 1.0
======================= ==========================================================
``*_rc{max,nom,min}``   extracted from the DEF by OpenROAD, the sign-off's
                        extractor, with scaled capacitances under the standard
                        unit line and no date
``*_{slow,typ,fast}``   timing views written on those parasitics
.lib
``*_{slow,typ,fast}``   new: one constraint file a mode and corner in standard
.sdc, ``*_shift_*.sdc`` SDC, in place of the copies of the project's files
======================= ==========================================================

The router's extraction gave the partition's worst setup path (into
``u_series_store.bank1_q[9]``) 1.291 ns at the slow corner where the
sign-off's extraction gives 1.361 ns. With the new SPEF the hand-off's own
timing gives the sign-off's figures at both levels, which the old files did
not.

Memory enables
==============

The enable check ran over all 12 bench runs at all 18 memories and passed,
and failed each of its three cases, which the scoreboard alone passes. The
top's sign-off drew the same three mutants this time, and they survived its
bench, which sees only ports:

.. code-block:: text

   note: survivor 13 (all): rtl/sap_sram_1p.sv:52: '~we' stuck at 1, in the logic of u_sector3.u_series_store.u_series_bank0_ram.g_1024x64.u_macro
   note: survivor 19 (all): rtl/sap_sounding_store.sv:168: u_stream_formatter.read_store stuck at 1 in 'read_enable && (read_store == 1'(p))', in the logic of u_sounding_store.store_select
   note: survivor 94 (control): rtl/sap_series_store.sv:71: u_sector2.u_series_store.write_bank1 stuck at 1 in 'write_bank1 | read_bank1', in the logic of u_sector2.u_series_store.u_series_bank1_ram.cs

The cases of ``make memory-enables-fails`` make the same changes in every
instance: A_REN tied high in the 1024x64 wrapper (survivor 13), every
sounding store selected on each stream read (survivor 19) and bank 1's chip
select tied high (survivor 94).

Not checked
===========

The kit's density rules were not run, since no metal fill is drawn. At the
release bars the partition's DRC leaves out the kit's extra rules, which
passed on the same GDS in run 15. The flow's own partition views, which the
top's sign-off reads, and the flat timing still take the router's
extraction.
