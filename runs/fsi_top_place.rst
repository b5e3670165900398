Top placement
=============

The top was placed at full size inside its pad ring (3,360 um die, 2,640 um
core, 110 pads) with the four partitions as blocks in their quadrants
(``make top-place``).

The first run used a stand-in of the partition's outline and pins. Setup
missed by 0.58 ns on the register read multiplexer in ``reg_bank``, fed
from its access state and from ``ring_if``'s held address across the spine,
and the 64x64 SRAM read register sat 1.4 mm from its macro (-0.05 ns). We
fenced the read registers beside each SRAM and added a setup repair after
placement, which gave +0.59 ns.

With the partition's own abstract and slow-corner view from its placement
(``make part-views``), the top meets setup by +0.61 ns. The worst hold is
-0.33 ns on the result SRAM's inputs, with ideal clocks, and is left to the
repair after the clock tree. A trial global route against the stand-in
overflowed 423 tracks beside the south partitions' pins; it has not been
repeated with the real abstract.
