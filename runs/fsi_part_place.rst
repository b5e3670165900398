Partition placement
===================

The partition was placed at full size on its floorplan (1,300 x 983 um
die, four SRAMs in two rows facing a 127 um band at the west end of the
south edge) with scan flops swapped in, 5% derates and 0.2 ns setup
uncertainty (``make part-place``).

The first placement missed by 0.41 ns. The worst paths ended on the
registers that capture the SRAMs' ``A_DOUT``:

.. code-block:: text

   wns max -0.412
   tns max -2.153
   u_sweep_buffer ... dout_hold  (SRAM clock to A_DOUT 5.4 ns, then the hold mux)

The placer had spread those registers away from the macros. We held them
in the band between the two SRAM rows during global placement, dropped the
fence before legalization (the legalizer treated it as hard and moved
repair buffers up to 259 um), and added a setup repair after placement for
the read-half select of the fit accumulator, which had sat on small
buffers (-0.67 ns).

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - utilization
   * - part-place-1
     - -0.41
     - -2.15
     - 58%
   * - part-place-2
     - +0.06
     - 0
     - 63%

The remaining worst paths are the CORDIC's two iterations per stage and the
partial products of the 35 x 35 multiplier. The ``A_DOUT`` register still
has a hold multiplexer in front of it, which the plan does not intend; the
RTL should capture ``A_DOUT`` directly. A trial clock tree in a scratch run
gave skew 0.42 ns and insertion 1.7 to 2.1 ns, but routing was not run.
