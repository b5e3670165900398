Four-state reset check
======================

The testbench ``tests/xcheck/reset_x_tb.sv`` runs ``fsi_top`` from reset in
the simulator's four states. The core clock runs at 6.666 ns, the ADC clock
at 20 ns and the ring clock at 50 ns. Every input is driven to a known value
from time 0, and ``rst_n`` is low for the first 400 ns. The ADC lanes carry
well-formed frames (frame lane 1, 1, 0, 0) with changing samples, so the
partitions capture real data.

From 390 ns on, ``ring_out``, ``ring_out_frame``, ``result_ready`` and
``scan_out`` are checked for X and Z on every falling core edge. A pin that
fails raises ``$error`` with its name and value, and the run ends with an
``XCHECK FAIL`` line. After reset we send a fetch before any access, a read
of ``CHIP_ID``, and writes of ``SWEEP_POINTS`` (1) and ``ENABLE``. Then an
up-sweep and a down-sweep are triggered. The threshold is 0, so no dip is
found and both calibrations fail. The pair still gives a record (mask
0xFFFF, lengths 0), which raises ``result_ready`` and is read out whole,
followed by ``LAST_MASK``.

``make xcheck`` builds in ``build/xcheck/run`` with 4 threads. It fails when a
source file is missing, when the simulator is missing, stops with an error or
crashes, and when the log has no line starting with ``XCHECK PASS``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - clean RTL
     - ``make xcheck``
     - pass, 72.1 us simulated, under a second
   * - ``sweep_dir`` left at X
     - ``make xcheck XCHECK_ARGS=+bad=1``
     - fail at 30430.3 ns, ``ring_out`` is 00x1
   * - ``in_frame`` of ``ring_if`` not reset
     - ``make xcheck XCHECK_FILES="..."``
     - fail at 526.6 ns, ``ring_out_frame`` is x

The clean run::

   390.0 ns: every output pin known at the end of reset
   2400.0 ns: every output pin known 2 us after reset
   8700.0 ns: every output pin known after a ring packet
   29000.0 ns: every output pin known after an up-sweep trigger
   38719.5 ns: every output pin known after a down-sweep trigger
   40500.0 ns: record word 0 is 0x0000ffff
   71100.0 ns: LAST_MASK is 0x0010ffff
   72100.0 ns: every output pin known after the record was read
   XCHECK PASS no output pin unknown from the end of reset to 72100.0 ns

With ``+bad=1`` the testbench never drives ``sweep_dir``. The unknown
direction is sampled with the up-sweep trigger and first reaches a pin when
``LAST_MASK`` is read, whose bit 21 comes out on the data nibble::

   ring_out is 00x1 after an up-sweep trigger
   XCHECK FAIL unknown output pin at 30430.3 ns after an up-sweep trigger

For the second deliberate failure, ``rtl/top/ring_if.sv`` was copied to
``build/xcheck/mutant/`` with the line ``in_frame <= 1'b0;`` taken out of its
reset branch, and the file list was passed with that copy in place of the
original. The flop stays unknown through reset and is copied into
``ring_out_frame`` at the first ring edge after release::

   390.0 ns: every output pin known at the end of reset
   ring_out_frame is x after reset
   XCHECK FAIL unknown output pin at 526.6 ns after reset

Both failing runs ended the target with an error.

Not covered
-----------

- An ``if`` or ``case`` on an unknown value takes one branch in RTL
  simulation, so an X inside the control logic can be hidden from the pins.
  The run on the synthesized netlist would be stricter and was not done.
- ``test_mode`` and ``scan_en`` are held at 0, so ``scan_out`` is checked in
  functional mode only.
- Soft resets, forced gates and stopped ADC clocks are not exercised.
- All four ADC ports share one clock and one lane pattern.
