signoff_m7f: the final stage's database of signoff_m7
======================================================

The build of run signoff_m7 (commit 2799b83) was copied to a second
checkout without its ECO files, and ``make signoff SIGNOFF_VIEW=final
SIGNOFF_ARGS="-j 6"`` built the final stage's GDS, the views, the own
checks, the picture and ran sign-off. That first sign-off ended SIGNOFF
FAIL with 27 passed: antenna and electrical failed only on the pending
rows of signoff_m5, under which nothing failed any more, and record failed
because runs/signoff.csv was still signoff_m5's. The checkout then took
commit d27673c (pending list removed, nothing else) and ``signoff run
signoff/glasswort_fec.toml -D view=final --record -j 6`` ended SIGNOFF PASS,
29 passed (frozen, rebuilt, levels, faults and record not applicable).
Its csv was not committed.

Own checks on the final view: clock report 2.542 ns and 0.346 ns (flow's
extraction), 2.588 ns and 0.348 ns (views' slow SPEF); layout-check,
scan-flush, reset-x-check and views-check passed.

Its sign-off figures equal those of run signoff_m8, whose signed ECO
database is this database with fillers and no edit.
