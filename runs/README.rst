===========
Run Records
===========

The records in this folder describe the block's layout, sign-off and release runs, one file for a run or a set of
runs. ``runs.csv`` lists the runs, one row each with its record in the ``record`` column, and ``signoff.csv`` holds
the figures that sign-off's ``record`` check compares.

In ``runs.csv`` the ``overflow`` of a routed layout is the global router's final total overflow in tracks, that is
the tracks over the adjusted capacity that the route stage's global route after repair ended with (for the ECO'd
top, the ECO's incremental route), and that of a placed layout is the global placer's final density overflow. The
routed rows from ``stripe_3`` to ``top_3`` count the gcell edges over capacity instead, as their records do. Flat
timing rows give ``not run``, since they route nothing, and ``not recorded`` marks a run whose router log was not
kept.
