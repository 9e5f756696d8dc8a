Top run 10: slice clock balanced at both corners
================================================

Top run 10 took the top from synthesis to GDS on seven threads, on commit
94f1882 and slice run 15's views and GDS, beside slice run 18. It carries
the two flow fixes of ea1e033 (tree supplies connected before dont-touch,
the slice scan net renamed), synthesis without state machine recoding
(bc4773c), and two changes to the slices' clock branch (94f1882):

* Four repeaters, one every 40 um or less, on the 162.5-um run from the
  entry buffer at the clock port to the root at the spine's centre. In top
  run 9 the entry buffer drove that run alone, and its 68.6 ps of wire
  delay at FF did not scale between corners as the cells on the other side
  did.
* The balance of the slices against the top's registers is judged at SS
  and FF. A delay step is taken only while both corners are apart in the
  same direction.

Clock balance
-------------

============================== ================== ==================
gap, slice registers less top  top run 9          top run 10
registers (mean)
============================== ================== ==================
after the tree, SS             within 10 ps       +9.8 ps
after the tree, FF             not judged         +21.6 ps
after global route, SS         within 10 ps       -3.6 ps
after global route, FF         about +80 ps       +13.2 ps
============================== ================== ==================

The balance took nine BUFx2 delay cells ahead of the top's register tree.
The four slice pins were 4.4 ps apart at SS and 4.1 ps at FF after global
route.

Routing
-------

Global route had no overflow (33.8% in all). Detailed route reached 0
violations after 12 iterations in 59.7 min, with 860,530 um of wire and
407,089 vias. The flow's final report read setup -15.6 ps at SS and hold
-4.8 ps at FF.

Skew across the hierarchy
-------------------------

``make clock-skew`` on both final netlists, with slice run 15's SPEF in
every slice::

   clk       all levels  all         36438      473.4      553.4      519.6       80.0
   skew: PASS within 100.0 ps at SS
   clk       all levels  all         36438      271.2      356.3      317.9       85.1
   skew: PASS within 100.0 ps at FF

Top run 8 read 117.6 ps at SS and 136.0 ps at FF. The margin is now 20.0 ps
at SS and 14.9 ps at FF. Inside each slice the registers still spread
50.2 ps at SS against the slice's 40 ps.
