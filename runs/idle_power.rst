Idle power
==========

Idle power is the standard-cell power of the chip testbench's idle run
against its workload run, both from sign-off power runs at the typical
corner on the routed netlists with extracted parasitics. ``make idle-power``
runs the power check four times (``signoff run ... --only power -D
power_run=workload|idle``), each into a folder of its own, and
``scripts/idle_power.py`` computes the ratio.

The idle run's window is the bench's idle stretch, from its
``idle_start_ns`` to its ``idle_end_ns`` mark (5,864 to 25,862 ns, 3,000
core cycles after the configuration is written, with every ADC streaming
and no sweep). The workload run takes the whole workload run.

Standard-cell power is the total less macros (SRAMs) and pads. The top
counts each partition as a macro with the power of the partition's own
workload run, in its idle run too, so the chip's figure takes the top's own
cells and four times the partition's cells from the partition's own runs of
the same two bench runs.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - total (mW)
     - macros (mW)
     - pads (mW)
     - standard cells (mW)
   * - ``fsi_top``
     - workload
     - 193.36
     - 161.73
     - 0.51
     - 31.12
   * - ``fsi_top``
     - idle
     - 176.19
     - 161.73
     - 0.30
     - 14.17
   * - ``fsi_part``
     - workload
     - 40.43
     - 0.004
     - 0
     - 40.43
   * - ``fsi_part``
     - idle
     - 2.40
     - 0.0004
     - 0
     - 2.40

The chip's standard cells take 192.8 mW in the workload run and 23.8 mW in
the idle run: **12.3%**, against the limit of 15%. The partition alone idles
at 5.9%, since its root gate is closed. The top idles at 46% of its own
workload power, because the ungated branch (the result buffer, ``reg_bank``,
``sweep_ctrl``, the clock hub and the ring interface) and the tree up to the
root gates keep running.

These figures are from the builds that sign-off judged at the commit that
adds this file; a run before the top's last rebuild, which changed only the
supply pads' pins, gave the same ratio. The SRAMs' power comes from their
Liberty and reads about 1 uW each, which looks low; the ratio leaves it out.
