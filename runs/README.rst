Runs
====

One row for each layout run that decided something. Setup is at the slow
corner and hold at the fast corner. Placement rows use ideal clocks and
placement parasitics, routed rows the flow's extraction for each corner. Area
is cells, taps and macros. A row's commit is the last one before its run;
its record names any change that the run tried ahead of a commit.

========== =============== ============ ========= ======== ======== ======== ===== ============= ===================================
commit     level           stage        setup WNS TNS      hold WNS overflow DRC   area          record
========== =============== ============ ========= ======== ======== ======== ===== ============= ===================================
4c89d83    ``dmc_channel`` placement    +81.9 ps  0        n/a      none     n/a   46.4% of core 2026-12-21-first-placement.rst
4c89d83    ``cahow_dmc``   placement    +46.8 ps  0        n/a      none     n/a   75.7% of core 2026-12-21-first-placement.rst
7858139    ``dmc_channel`` routed       +34.4 ps  0        +8.4 ps  none     0     5,584 um2     2026-12-21-partition-route.rst
50ff31d    ``dmc_channel`` routed       +64.8 ps  0        +6.7 ps  none     0     5,573 um2     2026-12-21-partition-route.rst
50ff31d    ``cahow_dmc``   placement    -35.5 ps  -57.5 ps n/a      none     n/a   n/a           this table
3f846bc    ``dmc_channel`` routed       +48.0 ps  0        +9.7 ps  none     0     5,587 um2     2026-12-21-partition-signoff.rst
3f846bc    ``cahow_dmc``   global route -100.6 ps -3.26 ns +10 ps   251      n/a   n/a           2026-12-21-top-route.rst
3f846bc    ``cahow_dmc``   routed       +34.1 ps  0        +8.1 ps  77 free  0     80.2% of core 2026-12-21-top-route.rst
d15783d    ``dmc_channel`` routed       +75.1 ps  0        +10.3 ps none     0     5,623 um2     2026-12-21-partition-signoff.rst
d15783d    ``cahow_dmc``   routed       +50.7 ps  0        +8.3 ps  22 free  0     80.2% of core 2026-12-21-top-route.rst
85375a6    ``dmc_channel`` routed       +67.2 ps  0        +10.1 ps none     0     5,632 um2     2026-12-21-partition-signoff.rst
85375a6    ``cahow_dmc``   routed       +84.4 ps  0        +9.8 ps  13 free  0     80.2% of core 2026-12-21-top-signoff.rst
6521db4    ``cahow_dmc``   routed       +42.0 ps  0        +8.6 ps  n/a      0     80.3% of core 2026-12-21-top-signoff.rst
decf1eb    ``cahow_dmc``   routed       +41.0 ps  0        +7.8 ps  n/a      0     80.4% of core 2026-12-21-top-signoff.rst
300fc15    ``dmc_channel`` routed       +35.7 ps  0        +8.0 ps  none     0     5,614 um2     2026-12-21-closure.rst
300fc15    ``cahow_dmc``   routed       +38.9 ps  0        n/a      n/a      0     80.0% of core 2026-12-21-closure.rst
fb371bb    ``cahow_dmc``   routed       +42.8 ps  0        n/a      n/a      0     79.9% of core 2026-12-21-closure.rst
893dd89    ``cahow_dmc``   routed       -16.2 ps  n/a      n/a      n/a      0     79.9% of core 2026-12-21-closure.rst
8979e31    ``cahow_dmc``   routed       -29.4 ps  n/a      n/a      n/a      0     n/a           2026-12-21-closure.rst
81f8bbf    ``cahow_dmc``   routed       +0.7 ps   0        n/a      n/a      0     79.5% of core 2026-12-21-closure.rst
06ee62d    ``dmc_channel`` routed       +35.7 ps  0        +8.0 ps  n/a      0     5,614 um2     2026-12-22-release.rst
06ee62d    ``cahow_dmc``   routed       +4.8 ps   0        +9.6 ps  n/a      0     79.5% of core 2026-12-22-release.rst
827ed15    ``cahow_dmc``   routed       +54.7 ps  0        +8.8 ps  137 free 0     79.4% of core 2026-12-22-west-pins.rst
6b3b8f4    ``dmc_channel`` routed       +77.2 ps  0        +9.5 ps  n/a      0     5,647 um2     2026-12-22-release-1.1.rst
6b3b8f4    ``cahow_dmc``   routed       +74.5 ps  0        +9.4 ps  n/a      0     79.6% of core 2026-12-22-release-1.1.rst
3262927    ``dmc_channel`` routed       +77.2 ps  0        +9.5 ps  n/a      0     5,647 um2     2026-12-22-release-1.1.rst
3262927    ``cahow_dmc``   routed       +74.5 ps  0        +9.4 ps  n/a      0     79.6% of core 2026-12-22-release-1.1.rst
d8615d7    ``dmc_channel`` routed       +77.2 ps  0        +9.5 ps  n/a      0     5,647 um2     2026-12-22-release-1.1.rst
d8615d7    ``cahow_dmc``   routed       +74.5 ps  0        +9.4 ps  n/a      0     79.6% of core 2026-12-22-release-1.1.rst
86549b8    ``cahow_dmc``   ECO          +74.5 ps  0        +8.2 ps  n/a      0     79.6% of core 2026-12-23-release-1.2.rst
e91d9b6    ``dmc_channel`` routed       +68.8 ps  0        n/a      n/a      0     n/a           2026-12-24-release-1.3.rst
e91d9b6    ``cahow_dmc``   routed       +53.1 ps  0        n/a      n/a      0     n/a           2026-12-24-release-1.3.rst
f20e2a0    ``dmc_channel`` routed       +32.5 ps  0        n/a      n/a      0     5,735 um2     2026-12-24-release-1.3.rst
f20e2a0    ``cahow_dmc``   routed       +3.7 ps   0        n/a      n/a      0     n/a           2026-12-24-release-1.3.rst
db446e1    ``dmc_channel`` routed       +28.6 ps  0        +9.1 ps  n/a      0     5,680 um2     2026-12-24-release-1.3.rst
db446e1    ``cahow_dmc``   routed       +37.3 ps  0        +10.1 ps n/a      0     80% of core   2026-12-24-release-1.3.rst
db446e1    ``cahow_dmc``   global route n/a       n/a      n/a      2,605    n/a   n/a           2026-12-24-release-1.3.rst
635d01d    ``cahow_dmc``   routed       +45.0 ps  0        +9.4 ps  n/a      0     80% of core   2026-12-24-commit-check.rst
========== =============== ============ ========= ======== ======== ======== ===== ============= ===================================
