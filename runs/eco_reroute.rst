ECO reroute
===========

The ECO round repairs the routed database on its extracted parasitics and
then routes again. Until now it destroyed every signal wire and routed the
whole level from the guides, because an earlier round that kept the wires
of the nets it had not touched ended its first pass with 1,656,168
violations (run record *Bank to GDS*). At the top that full reroute did not
converge in the previous rebuild: 170 violations after 33 passes and 165
minutes, against a first detailed route of the same placement that reached
0 in 81 minutes (run record *Top port buffers, port registers and setup
after hold*).

Incremental reroute, second try
-------------------------------

We first suspected the record of what the repairs had changed. It was
taken after the chain-input buffers had been inserted, so the wires of the
``scan_in`` nets were kept although their connections had changed, and the
earlier failure had named one of them::

   Error: checkConnectivity break, net scan_in[0]

The round now records each cell's master, place and connections right
after the database is read, locks every unchanged cell while
``detailed_placement`` legalizes the new and resized ones, and destroys the
wires of the touched nets only. On the bank (commit ``db086c0``) it
touched 632 nets, 319 of them with wires, and held 55,835 cells in place.
The router still read the kept wires as conflicts::

   Completing 20% with 0 violations.
   Completing 30% with 634262 violations.
   Completing 90% with 1394947 violations.

and the run was stopped in its first pass.

Diagnosis
---------

Each test below read the bank's routed database (``7_droute.odb`` of the
clean build) in a new session, made one change and ran the first pass of
the detailed router at four threads.

==========================================  ==============================
Change before the router                    Violations at 30% of pass 0
==========================================  ==============================
none                                        149
``global_route`` incremental, no edits      149
fillers removed, refilled without decap     149
``extract_parasitics``                      646,558 (1,419,898 at 80%)
==========================================  ==============================

Extraction alone gives the failure, with 1,344 ``checkConnectivity break``
lines. The sign-off command's own notes on routing say that
``extract_parasitics`` drops the router's patches, so every kept wire that
needed a patch is broken once the ECO round has extracted. The scan chain
suspicion was not the cause, and the full reroute is what made the earlier
rounds pass.

Fix in this run and next step
-----------------------------

The round routes every signal net again from the guides (commit
``fd84b82``), and keeps the locked legalization, so the reroute meets the
layout that routed clean plus the repairs. The router now writes its report
every fifth pass, so a slow route shows where it is stuck.

On the bank this round touched 632 nets and routed clean in the full
reroute::

   routed, extracted:      worst slack max +1.3, worst slack min -0.3
   after the repairs:      worst slack max +11.2, worst slack min +8.0
   [INFO DRT-0199]   Number of violations = 14841.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 routing violations left, 0 nets unrouted

The round took 52 minutes, most of it in the reroute.

Extraction in a session of its own
----------------------------------

A scratch copy of the stage then extracted the bank's routed database in a
session of its own, wrote the SPEF, and ran the ECO round on that SPEF with
the incremental reroute, at four threads. The repairs were the same (632
nets touched, 319 of them with wires), and the router now read the kept
wires as they stood::

   Completing 30% with 518 violations.
   [INFO DRT-0199]   Number of violations = 1423.

against 634,262 at the same point with extraction in the session, and
14,841 after the first pass of the full reroute. Its second pass had run
17 minutes at four threads, half done, when it was stopped to free the
cores for CI, so whether the incremental reroute is quicker than the full
one was not settled. The flow keeps the full reroute for now.
