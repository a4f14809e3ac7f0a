Layout checks
=============

``make check-floorplan`` runs two checks, the outline at the floorplan (scripts/check_outline.tcl) and
the macros, pins, layers and scan chains of a routed DEF (scripts/check_floorplan.tcl), and ``make
check-placed`` holds the placed DEF to legal macros and cells and to connected supplies
(scripts/check_placed.tcl). Since commit fefdbe4 the three read the layout and give their verdict
through scripts/check_common.tcl. On the worktree build of commit 81be4a1, whose A0 and B0 DEFs equal
those of release-5, they gave the same 101 pass lines as the scripts before the change, and each
failed once on a bad input made from the same build outside the repository:

============================  ===============================================  ===========================
check                         bad input                                        result
============================  ===============================================  ===========================
outline                       the routed DEF in place of the floorplan's       utilization 51.79% fails
floorplan                     bank 1 of queue 0 moved 20 um east               queue 0's channel 32.00 um
                                                                               fails, 1 failed
placed                        one flop unplaced and bank 0 of queue 0 no       3 failed (the bank, the
                              longer fixed                                     flop, check_placement)
============================  ===============================================  ===========================
