Runs
====

One row per run that decided something. Slacks are at the slow corner
(1.08 V, 125 C) with 5 % derate and the specification's uncertainty, in the
func mode. Placement figures use ideal clocks and placement parasitics. Area
is standard-cell area after scan replacement. Each run has a record beside
this table. The route_d16 slacks rest on global-route parasitics, and its DRC
count is the router's own markers. The signoff_d16 and signoff_d12 figures
are sign-off's own, over all three corners, with cell area as placed after
routing, and their DRC count is the KLayout deck's. The route_d12 slacks are
from the repair on global routes, and its DRC count is the router's markers.
The signoff_m6 figures are sign-off's over all three corners, on the ECO
stage's database. clock_m7 (marked *) ran the clock-tree stage of the
working tree after 4831bb4, which became 2799b83 without its delay-chain
trim, on the stitched database of signoff_m6; its record gives the clock
figures of its final stage. signoff_m7 was stopped after sign-off's
routing check on the ECO database (289 open clock nets); its hold figure is
sign-off's at the fast corner on that database. signoff_m7f is sign-off on
the final stage's database of the same build. release_1.0 is ``signoff run
--release`` after ``make signoff`` in a clean checkout of eb34324, on the ECO
stage's database. tei_route_trial gives sign-off's slacks on release 1.0's
database with four nets routed again by the held-net method, and the
router's markers. tei_m1 gives the flow's estimates at the end of the ECO
stage of release 1.1 and the router's markers; its sign-off checks are in
its record. release_1.1 is ``signoff run --release`` of
``signoff/glasswort_fec_tei.toml`` after ``make signoff`` in a clean checkout
of b4b4a3a, on the ECO database of release 1.1; release 1.0's figures in
the same run equal release_1.0's. compact_trial is the compact derivative's
placement (placement parasitics, ideal clocks) with the overflow of its
trial global route. compact_m1 gives the flow's figures at the end of the
derivative's repair on the routed database, second version, and the
router's markers. release_1.2 is ``signoff run --release`` of
``signoff/glasswort_fec_compact.toml`` after ``make signoff`` in a clean
checkout (commit 5e78ae8), on the derivative's repaired database; release
1.0's and 1.1's figures in the same run equal their release runs'.
r13_trial (marked *) ran release 1.3's stages on a working tree before
67a9fe9 whose patch held the RTL only, without byte 0 in the correction
list; its figures are the flow's at the end of the repair stage, and its
DRC count is the router's markers. release_1.3 is ``signoff run --release``
of ``signoff/glasswort_fec_r13.toml`` after ``make signoff-r13`` in a clean
clone of d48805d, on release 1.3's repaired database. release_1.4 is
``signoff run --release`` of ``signoff/glasswort_fec_r14.toml`` after ``make
signoff-r14`` in a clean clone of c65c94b, on release 1.4's repaired
database. lock_time_model is
``scripts/lock_time.py`` on the model (record lock_time_model.rst), with no row in the table: 1,000
random starts locked after 9.4 packets on average (12.6 % over 15, the
worst 26), 100 starts just after a sync byte after 16.7 (the worst 27).

===================== ======== ========= ======== ======= ====== ======== ===== ============
run                   commit   stage     WNS (ns) TNS     hold   overflow DRC   area (um2)
===================== ======== ========= ======== ======= ====== ======== ===== ============
place_d16             6a039f3  placement +0.166   0       n/a    n/a      n/a   1,072,162
place_d12             5b63ddd  placement +0.266   0       n/a    n/a      n/a   1,035,092
cts_d12               9f2885b  clock     -0.12    -0.39   +0.10  n/a      n/a   n/a
route_d16             fa2e03b  route     -0.00    -0.00   +0.10  n/a      0     n/a
signoff_d16           fa2e03b  sign-off  +0.210   0       -0.082 n/a      0     1,257,321
route_d12             51c19c5  route     -0.05    -0.05   +0.08  0        3     n/a
signoff_d12           5a4b354  sign-off  +0.056   0       -0.065 0        4     1,195,878
route_m5              802abaf  route     -0.06    -0.59   +0.06  0        0     n/a
eco_m5                d871f7c  ECO       +0.15    0       +0.04  n/a      n/a   n/a
signoff_m5            802abaf  sign-off  +0.147   0       +0.041 0        0     1,206,019
bench_m103            4893e2b  bench     n/a      n/a     n/a    n/a      n/a   n/a
signoff_m6            f3baff6  sign-off  +0.038   0       +0.059 0        0     1,206,139
clock_m7              4831bb4* final     n/a      n/a     n/a    0        n/a   n/a
signoff_m7            2799b83  sign-off  n/a      n/a     -0.009 0        n/a   n/a
signoff_m7f           2799b83  sign-off  +0.386   0       +0.027 0        0     1,204,464
signoff_m8            ac24465  sign-off  +0.386   0       +0.027 0        0     1,204,464
release_1.0           eb34324  release   +0.386   0       +0.027 0        0     1,204,464
tei_route_trial       b4b4a3a  route     +0.386   0       +0.027 n/a      0     n/a
tei_m1                b4b4a3a  ECO       +0.39    0       +0.03  n/a      0     n/a
release_1.1           b4b4a3a  release   +0.387   0       +0.027 0        0     1,205,081
compact_trial         ce8776f  placement +0.139   0       n/a    0        n/a   1,053,990
compact_m1            5e78ae8  ECO       +0.111   0       +0.022 n/a      0     n/a
release_1.2           5e78ae8  release   +0.111   0       +0.022 0        0     1,159,570
r13_trial             67a9fe9* ECO       +0.403   0       +0.027 n/a      0     n/a
release_1.3           d48805d  release   +0.277   0       +0.044 0        0     1,172,349
release_1.4           c65c94b  release   +0.614   0       +0.026 0        0     1,172,672
===================== ======== ========= ======== ======= ====== ======== ===== ============

Cell counts at synthesis (ORFS, slow corner, hierarchy kept):

============== ======== ================== ==========================
EXCHANGE_DEPTH cells    area incl. macros  run
============== ======== ================== ==========================
16             69,459   1,389,688 um2      place_d16
12             66,711   1,357,426 um2      synthesis only, at abbfbe6
12             66,540   1,357,674 um2      place_d12
============== ======== ================== ==========================
