CI on a clean clone
===================

``.ci/run`` was run on a clean clone of commit ``d0f94dd`` with an empty
build folder and an empty home folder, on a machine with 15 cores and no
other load. It passed in 12 minutes 47 seconds::

    === function
        pass (385 s)
    === reset_four_state
        pass (2 s)
    === unit_benches
        pass (12 s)
    === synthesis
        pass (13 s)
    === placement
        pass (43 s)
    === floorplan_targets
        pass (11 s)
    === placed_design
        pass (38 s)
    === scan_chains
        pass (3 s)
    === scan_flush
        pass (2 s)
    === equivalence
        pass (20 s)
    === early_signoff
        pass (237 s)

    11 passed, 0 failed

The function step is the sign-off command's lock, design, bench, coverage
and mutant checks, and the early step its early sign-off on the placed
design. The whole run stays well under the 20 minutes that CI aims at.
