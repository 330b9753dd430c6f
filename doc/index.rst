stanchion-ftrk
==============

``ftrk`` is the feature tracker of a lander's terrain-relative navigation ASIC, built in IHP SG13G2 for a 117.6 MHz core clock. It detects Harris corners in each frame, tracks them back into the previous frame in four Lucas-Kanade lanes and fits a homography to the correspondences with RANSAC.

.. toctree::
   :maxdepth: 2

   specification
   interface
   algorithms
   integration
   design_review
