Release run
===========

``make signoff SIGNOFF_ARGS=--record`` was started at 23:10 on a clean
clone of commit d2676ae, with an empty build folder and an empty home
folder, at 8 threads for the flow and 8 jobs for the sign-off. Before the
stages that they change, the clone was brought forward to commit af4585f
and then f9b5c07 (the repair stage that routes the whole design again, see
:doc:`route_outline`) and to commit 33e8484 (the pending list after the
sign-off of the routed database without repair); the stages before the
repair stage were not rerun, since their inputs did not change.

Its stages up to detailed routing repeated the flow folder of
:doc:`route_outline` exactly: the same counts of router violations after
each of the nine passes, ending at zero.

In the repair stage, the flow's extraction read setup -0.999 ns and hold
-0.071 ns before repair, as in :doc:`route_outline`, and antenna repair on
the global routes went from 396 violations to 0 in four rounds (120 jumpers, 1,018 diodes)
before the whole design was routed again.

RELEASE_RESULT
