Power grid and static drop
==========================

The first full sign-off run (layout route-1) fed each supply over its 14 M9 pin shapes and read 3.04%
of static drop on VDD against the specification's 2%. With the specification's feed points, every 50 um
along the M9 straps (scripts/power_sources.py), the same layout read:

::

    fail drop/VDD: 5.0849 % (at most 2), 35.6 mV at u_order.u_release.u_rf (99.871, 91.248)
    fail drop/VSS: 3.9226 % (at most 2), 27.5 mV at u_order.u_release.u_rf (99.871, 90.864)

A map of the drop in 25 um squares put the whole grid at 2 to 4% and the two register files at 5%. Two
causes were found. The M8 and M9 straps were 1.6 um wide at 20 and 25 um per net, and at sign-off's
0.4 ohm a square a 1.6 um M9 strap is about 0.25 ohm a micron, which alone explains most of the drop.
The register files are 8.36 um wide with M4 rails across them, and only one M5 strap at 5.4 um crossed
each of them.

The grid was rebuilt (run route-2): M8 and M9 straps 2.0 um wide, the widest the layers allow, at 6 um
per net, M7 at 5.4 um, a dense macro grid over the register files and the table (M5 0.216 um at
0.768 um, M6 at 2.16 um, M7 at 1.08 um), and via arrays of small cuts at the rules' pitch, since the
kit gives every cut the same resistance whatever its length.

==========  =========  =========  ===========
layout      VDD        VSS        total power
==========  =========  =========  ===========
route-1     5.08%      3.92%      196.7 mW
route-2     1.20%      1.11%      198.2 mW
==========  =========  =========  ===========

Both figures are estimates, because the macros' power comes from their Liberty views and the
specification's estimate per macro. A trial that also widened M5 to 2.7 um routed clean but left 99 data
pins over 90 ps of transition, the worst at 142.65 ps, so M5 stays at 5.4 um. The cause was not found.
