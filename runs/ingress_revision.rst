Ingress revision probes
=======================

The Bonito-AMU Ingress Revision was judged by measurement before any RTL of it was written for the
design. Two probes on commit 320830f, neither kept, built the parts of the revision whose cost the
review of it estimated (design review rows V5 and V9): its added state and data paths for area, and
the port's path for two headers for timing. Each probe is sized and connected like the revision, and
neither is meant to work, so no bench was run on them.

Area
----

The area probe replaced the input and skid registers with a ring of four beats that the finder
reads through a registered one-of-three select, added a 32-way byte rotator for tail beats on the
port, two tail merges (a four-way residue select and a byte-wise merge each), four pending entries
that take at most two writes a cycle, and a history of three older message states a context in
allocation. It left out the new pacing and the fixes of rows V2, V3, V4 and V7, which would add to
it. Both columns come from ``make synth``, ``make floorplan`` and ``make check-floorplan`` in
builds of their own, and the built design came out at release-9's figures.

===============================================  ================  ================  ==========
figure                                           as built          probe             change
===============================================  ================  ================  ==========
synthesized cells, macros left out               59,145            72,429            +13,284
registers                                        16,119            17,784            +1,665
synthesized area                                 34,375.6 um2      36,210.3 um2      +1,834.7
ingress area                                     3,384.6 um2       5,218.3 um2       +1,833.7
design area at the floorplan, 48%                36,495 um2        38,539 um2        +2,044
die                                              77,844 um2        82,056 um2        +4,212
===============================================  ================  ================  ==========

=================================================  ==========  ===================
structure                                          area        added flops
=================================================  ==========  ===================
four pending entries                               about 750   548
beat queue and its read selects                    about 260   633
tail rotator on the port and its select            about 300   30 (rotation copies)
two tail merges                                    about 140   0
three older message states a context               254         456
=================================================  ==========  ===================

The split comes from the synthesis report of cells by module and two further syntheses with the
rotator or the merges left out, each within a few tens of um2. A um2 of synthesized area costs
about 2.3 um2 of die at 48% utilization, so the 2,156 um2 left under the limit of 80,000 um2 allows
about 940 um2 more logic, half of what the probe adds. The revision does not fit the die limit
without removing logic elsewhere.

Timing
------

The timing probe added the second header to the port's tracking and to the registered
``ing_tready`` in ``amu_ingress_pace``, in the shortest form found: the end of a header at every byte
position and its one-hot position are formed from the port's bytes alone, the first end's one-hot
(from the registered first position) selects the second end, its straddle and its length byte, and
the second end's class selects among judgments formed from registers. The waiting beat, the rule
for five writes and the schedule were not extended, so the probe is shorter than the revision
would be. Synthesis kept the new logic (the equivalence check of the synthesized netlist against
the probe passed). Slack is the worst setup slack at SS with 30 ps of uncertainty and 5% OCV after
the flow's own repair, from builds of the built design and of the probe.

===========================================  ==================  ============  ============
path                                         stage               as built      probe
===========================================  ==================  ============  ============
``ing_tdata`` to ``ing_tready``              placement           +29.4 ps      +0.6 ps
``ing_tdata`` to the tracking registers      placement           +43.5 ps      -23.2 ps
``ing_tdata`` to ``ing_tready``              clock tree          +6.8 ps       -20.7 ps
``ing_tdata`` to the tracking registers      clock tree          +2.6 ps       -70.0 ps
===========================================  ==================  ============  ============

The new select costs about 70 ps where the first end's one-hot, which arrives late, picks the
per-position values (an OA331 cell of 72 ps at a fanout of eight), and the length byte at the second
end follows it. Routing moved the built design's port paths from the clock-tree figures to +16.1 ps
and +21.9 ps in layout route-10, and the same change on the probe leaves about -50 ps into the
tracking registers. The port cannot follow two headers at 1 GHz in this form, and without the second
header the revision's model falls to 88.8 (Bonito-AMU Ingress Revision, Rate and latency).

Neither probe is kept. The area probe adds 13,284 synthesized cells to the 59,145 of the built
design. Sign-off's size check judges synthesized cells, at up to 1.5 times the planned 96,000
(144,000), so both stay far inside it, and the placed count is judged by no limit.

Ingress without the pacing
--------------------------

The ingress of release 1.1 was synthesized before the rest of its RTL work (commit a42d819), with the
pacing and the input skid removed, a beat buffer of the input register and a ring of four beats,
four pending write entries and three older message states a context. Once the tail path was left
out, the ring was cut to two beats (commit 584a170, Bonito-AMU Specification, Beat buffer). Both
come from ``make synth`` and ``make floorplan`` with four threads, against release-10's build.

===============================================  ==============  ==============  ==============
figure                                           release 1.0     a42d819         584a170
===============================================  ==============  ==============  ==============
synthesized area                                 34,375.6 um2    34,927.7 um2    34,625.4 um2
ingress area                                     3,384.6 um2     3,900.9 um2     3,610.3 um2
ingress registers                                4,765           6,481           5,896
die at 48% (floorplan)                           77,844 um2      79,351 um2      78,572 um2
===============================================  ==============  ==============  ==============

=================================================  ============  ============
structure                                          a42d819       584a170
=================================================  ============  ============
beat buffer (input register, ring, ready)          +1,464        +879
input and skid registers removed                   -628          -628
pending entries, four against two                  +548          +548
older message states, three against one            +456          +456
pacing removed                                     -125          -125
=================================================  ============  ============

Both dies lie within the locked goal of 74,000 to 82,000 um2.

Tail path
---------

The tail path of design review row R16 was probed on that commit before its function was built
(commit 384c310 on a scratch branch, not kept): the buffer offers its three oldest beats and gives
up to three a cycle, the finder passes up to two tail beats into two tail registers and loads the
beat behind them, and each tail register forms its write through its own 32-way byte rotator,
residue select and merge into the pending entries, which then choose among the entry above, two
tail writes and the step's two. The cycle model gives 99.0 at worst for that rule (Crossing rate
record). Area from ``make synth`` and ``make floorplan`` with four threads, and slack from ``make
place``, the worst setup slack at SS:

=======================================================  ============  ============  ============
build                                                    synthesized   die           placement
=======================================================  ============  ============  ============
a42d819                                                  34,927.7      79,352        +2.8 ps
probe, header ends worked out behind the three-way pick  36,228.1      82,130        -198.2 ps
probe, header ends worked out for each of three beats    36,526.4      82,743        -31.6 ps
=======================================================  ============  ============  ============

Of the 1,300 um2 that the probe adds, the two rotators, residue selects and merges take 614, the
tail registers with the two tail inputs of the pending entries 480, and the three-beat view of the
buffer with the skip and the pick 207 (differences between builds with parts left out). Both forms
pass the die limit of 82,000 um2 at 48% utilization, and synthesis met neither at 1 GHz, so the
area at a met clock would be larger. The tail path is therefore not built.
