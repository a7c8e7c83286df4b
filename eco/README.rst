ECO 1 (release 1.1)
===================

``release-1.1/`` holds the patches, design description, sign-off configuration and layout scripts of ECO 1, the
functional ECO that release 1.1 (commit ``612335f``) lays in on release 1.0's routed database. They are copies of
the files at that commit, unchanged. Release 2.0 applied both patches to ``rtl/`` and every release since builds
its layout by the flow, so nothing in this tree's build, sign-off or CI reads them. They run only in a clean
checkout of ``612335f``, by ``make gds eco-gds`` or ``make signoff`` (run records ``r14_eco1`` and
``r15_release11``), from the paths below.

=========================== ====================================== ===========================================
file                        path at ``612335f``                    what it is
=========================== ====================================== ===========================================
``core_reset_replay.patch`` ``eco/core_reset_replay.patch``        RTL patch: the core reset replay
``lane_learning.patch``     ``eco/lane_learning.patch``            RTL patch: lane 1's first period after
                                                                   learning
``ranging_rx_eco1.json``    ``eco/ranging_rx_eco1.json``           design description of the patched copy
``ranging_rx_eco1.toml``    ``signoff/ranging_rx_eco1.toml``       the ECO's sign-off configuration
``eco_cones.py``            ``flow/eco_cones.py``                  the cells and nets that the patches change
``eco_functional.tcl``      ``flow/eco_functional.tcl``            the layout stage that lays them in
=========================== ====================================== ===========================================
