==========================================
r38: release 1.7 from a clean checkout
==========================================

A clean clone of commit dbfc882 with an empty build folder ran ``make -j 3
signoff`` (no ``--release``, no ``--record``). The run ended after 239
minutes and make exited 0.

Every layout was rebuilt from RTL. Releases 1.0 to 1.6 matched the final
DEFs of tests/cases/release_1_0.md5 to release_1_6.md5, and the ECO 7 top's
final DEF matched run r37's byte for byte (md5 34582da8...).

The verdicts of the eleven levels are listed in the following table.

=================== ============ ==============================================
Level               Verdict      Note
=================== ============ ==============================================
cdeq_stream         PASS         28 checks
rishi_cdeq          PASS         29 checks
rishi_cdeq_eco1     PASS         30 checks
cdeq_stream_eco2    PASS         29 checks
rishi_cdeq_eco2     PASS         30 checks
cdeq_stream_eco3    PASS         29 checks
rishi_cdeq_eco3     PASS         30 checks
rishi_cdeq_eco4     OPEN         goals: cells_added, the tool row of
                                 signoff/pending
rishi_cdeq_eco5     OPEN         goals: nets_rerouted and leakage, rows of
                                 signoff/pending
rishi_cdeq_eco6     PASS         30 checks
rishi_cdeq_eco7     PASS         30 checks; record within 2% of run r37
=================== ============ ==============================================

Every own check of releases 1.0 to 1.7 and the hand-off of release 1.7
ended with exit 0.

The lock check was not applicable in the clone, since its folder has no
locked limits beside it; it passed in run r37. The release is not signed
off as a whole while the rows of signoff/pending stand.
