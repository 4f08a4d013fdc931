===========================================
R6 and R7: tile clock tree and global route
===========================================

The placed tile was taken through the clock-tree and global-route stages
with the scripts of commit 092de96, in a build folder outside the
repository. Hold is the worst of the slow and fast corners. The reports
gave the lines below.

::

   cts, placement parasitics
   corner   check    WNS (ns)   TNS (ns)
   slow     setup      -0.008     -0.008
   slow     hold        0.058      0.000
   fast     hold        0.039      0.000

   grt, global-route parasitics
   slow     setup      -1.845   -226.302
   fast     hold       -0.019     -0.129
   failing endpoints: setup 678, hold 14

After the tree the tile meets both corners within 8 ps. On global-route
parasitics the slow corner loses 1.8 ns on 678 endpoints, three times the
0.6 ns that this kit usually shows between the tree and global route, so the
cause lies in the routed wires (detours or wire load on long nets) and is
being traced before detailed routing is started.

=======================  ==========  ==========
Figure                   R6          R7
=======================  ==========  ==========
Setup WNS, slow (ns)     -0.008      -1.845
Setup TNS, slow (ns)     -0.008      -226.302
Hold WNS, fast (ns)      0.039       -0.019
=======================  ==========  ==========

Not run yet: detailed routing, antenna repair after it, fill, GDS and the
views from the routed tile.
