top-place-1: top floorplan on the plan's cross
==============================================

``make place-top`` at commit 812a115, with the lane views from lane-place-1.

The top's own logic synthesised to 66,382 cells (1,215,922 um², 15,337 flops) against the plan's 16,000. The fetch engine is the largest unit, with a 48-entry read-data pool of 6,768 flops and about 3,120 flops of per-lane control. The floorplan used the plan's cross, a 260 um vertical arm and a 540 um horizontal arm, and macro placement stopped::

    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.
    Error: macro_place.tcl, 6 MPL-0065

Lanes, SRAMs and pins had been placed as planned before the stop.

Diagnosis: the plan sized the cross for 16,000 cells. The cells exceed both the cross and the specification's limit of 48,000 synthesised cells for the top (1.5 times its planned 32,000).

What followed: the fetch engine is being reduced by holding ``m_axi_rready`` low when a lane's buffer is full instead of reserving a buffer entry for every outstanding beat, and the cross is derived again from the synthesised area (``flow/top/config.mk``).
