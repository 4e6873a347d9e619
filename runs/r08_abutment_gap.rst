.. ----------------------------------------------------------------------------
.. r08_abutment_gap.rst    Abutment gap and feed points after R07
.. ----------------------------------------------------------------------------

============================================
R08 Abutment gap and feed points after R07
============================================

The two faults of R07 were fixed at commit bbcc966 and the flow was rerun
from the floorplan (7 minutes on 8 threads). Abutted SRAMs now stand 3.4 um
apart instead of 1.0 um, for the well rules NBL.c, NBL.d and NW.b1. The
wider row of row-buffer SRAMs grew the die by one 1% step, and the feed
points are generated from each strap's own extent.

======================== ============== ==============
Figure                   R06            R08
======================== ============== ==============
Die (um)                 2,988 x 1,992  3,005 x 2,003
Setup WNS, slow          +0.541         +0.502
Hold WNS, slow / fast    +0.342/+0.140  +0.338/+0.137
Router markers           0              0
Utilization              0.571          0.565
Insertion, slow / fast   2.323/1.006    2.421/1.043
Skew, slow / fast        0.408/0.163    0.363/0.144
Feed points VDD / VSS    546 / 520      560 / 520
======================== ============== ==============

The feed-point check passes on the new configuration, and
``signoff run signoff/lle.toml --only ir`` on R08 passes both rails:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1500 s
         note: static, with ideal supplies: VDD at the 560 points of
         power.sources; VSS at the 520 points of power.sources
   Total power 9.53e-02 W, percentage drop 0.06 % (VDD and VSS)

 The full DRC deck,
which alone judges the well rules, was not run on R08 (it took about
two hours in R07), so the three DRC rows stay in ``signoff/pending`` until
the next full sign-off. The layout picture of the README is R08's.
