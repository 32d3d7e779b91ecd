Release 1.4
===========

Release 1.4 is the layout of commit 89af8f8: the RTL of release 1.3 with the floorplan's new sizing rule, which
raises the utilization above 47% only as far as the die area goal needs. The release run is one uninterrupted
``make -j3 signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` in a fresh ``git clone`` of 89af8f8, with build/ linked
to an empty folder, started at 06:18 UTC on an otherwise idle machine.

The floorplan stage sized the block as intended::

    synthesized cells     124861
    cell area             15374.6 um2
    macro area            5945.6 um2
    target utilization    47.55 %
    core                  259.200 x 172.800 um
    die                   265.680 x 177.120 um
    utilization           47.60 %

The die is 47,057 um2 against the goal of 47,100 um2 (47,633 um2 in release 1.3).

The run had not ended when this record was last written. No result of it beyond the floorplan is claimed here.
