Bump array
==========

The top's first supply mesh was fed from two bump grids, each supply on its own
50 um grid and the second half a pitch off in x and y. Neighbouring bumps were
35.4 um apart and the die held 55 sites, 25 of them VDD, where the
specification counts about 20 sites for a 50 um pitch. The sign-off ir check
read 1.56% on VDD and 1.55% on VSS on that array (layout of commit 4c7d14e).

The array is now one grid on a 50 um pitch, 5 columns by 6 rows, with VDD and
VSS alternating along every row and column, so that each supply has 15 bumps
and neighbouring bumps of either supply are 50 um apart. ``flow/bumps.py``
writes the feed points: each bump feeds the M9 straps of its own supply that
lie under its 16 um pad, at points one strap width apart.

Before any new layout, the static drop was estimated on the routed top of
commit 4c7d14e. The power grid was ripped up and laid again by pdngen with the
new array, the feed points were the pad's overlap with its supply's M9 straps,
and the instance power was that of the sign-off ir run on that layout. Drop is
given against 0.7 V, as sign-off gives it.

================================== ============ ===== =====
mesh on M8 and M9                  bumps a rail VDD   VSS
================================== ============ ===== =====
1.6 um every 10 um, two grids      25           1.56% 1.55% (sign-off)
1.6 um every 10 um, one array      15           2.07%
2.0 um every 6 um, one array       15           1.06%
1.8 um every 6 um, one array       15           1.12% 1.24%
1.8 um every 6.25 um, one array    15           1.13% 1.34%
================================== ============ ===== =====

The first mesh on the new array misses the top's 1.7%. Straps of 2.0 um are
the widest the layers allow, but at 1.805 um and over the kit asks for two cuts
in every via to them, so 1.8 um straps every 6 um were taken, with 1.2 um
between straps against the 1 um that wide metal needs. A pitch of 6.25 um, which
divides the bump pitch, dropped more on VSS, because fewer VSS straps lie
wholly under each pad.

The first top built with this mesh (commit 6b55503) put its straps 0.9 um off
the feed points, because pdngen takes a strap's offset to its centre line, and
sign-off's ir check stopped on a VDD point that lay on no wire. The offsets now
put each strap's centre a quarter pitch from the bump, and ``flow/bumps.py``
keeps every point on its strap. With those points the same estimate gives
1.20% on VDD and 1.28% on VSS.
