Figures that stood in script comments
=====================================

Up to release 1.5 some layout scripts carried run figures in their comments.
Release 1.6 keeps only the reasons there. The figures below were in those
comments and are not in another run record, so they are kept here as they
stood, with the script that held them. They were not measured again.

==================================  ===================================================
Script                              Figure as the comment gave it
==================================  ===================================================
``flow/mop_top/pre_route.tcl``,     the global route comes within about 12 ps of the
``partition_clock.tcl``             routed tree (also in ``doc/plan.rst``, Clock tree)
``flow/mop_top/config.mk``          the tree builder leaves gated branches up to 20 ps
                                    off the mean
``flow/mop_top/config.mk``          routed scan outputs about 15 ps below their
                                    global-route estimates
``tools/mk/eco_top.mk``             the repair's extraction read the partitions' BIST
                                    signature inputs 4.5 ps better at FF than the
                                    rounds' check; at a hold margin of 2 ps three
                                    rounds left them 1.7 ps short
``flow/mop_top/clock.tcl``          1,832 against 1,246 tracks over capacity on one
                                    placement without the held clock pins
``flow/mop_top/routing.tcl``        with M2 open 3,328 edges over capacity, and 1,832
                                    without it; 6,285 hold cells for 97 failing ends
                                    against 4,938 without the setting
``tools/hooks/part_repair.tcl``     some 700 hold cells for 53 ends under the margin
``tools/hooks/top_route_repair.tcl``  the partitions' write data padded by some 40 ps
``flow/mop_part/config.mk``         the partition tree's 456 buffers
``flow/mop_top/pdn.tcl``            strap widths of 1.6 um and 1.2 um tried
``flow/mop_top/pins.tcl``           pins 3 nm into the partition
``Makefile``                        the lane-15 proof 7 to 9 minutes, its probe 1 to 3
==================================  ===================================================

Two of them disagree with the records. The comment in ``flow/mop_top/config.mk``
said that the partitions' pins still took chains at global route, where
``clock-trunk.rst`` (T8) says that none took one. It also said that routed
scan outputs came out about 15 ps below their global-route estimates, where
``clock-trunk.rst`` gives 5 ps at global route and 20.7 ps routed. The
``part_repair.tcl`` figure (700 cells for 53 ends) differs from
``part-recovery.rst`` (862 cells for 87 ends). The records stand.
