Equivalence of the routed partition
===================================

``make equiv-part`` proves that the routed partition netlist
``build/fsi_part/final.v`` does what the RTL of ``fsi_part`` does. The
reference is the RTL of ``rtl/common`` and ``rtl/part``, written flat by
synthesis without any optimisation. The netlist is the one that the flow
writes at its last step, with the scan flops (``sg13g2_sdfrbp_1``) and the
two stitched chains, the clock tree and the repair buffers. The flow leaves
the physical-only cells (fill, tap and antenna diodes) out of that netlist.
The four SRAM macros are compared at their pins.

The claim is that every power-up state of the netlist behaves like some
power-up state of the RTL, with registers matched by behaviour rather than
one to one. A one-to-one match cannot be used, because 17 register bits of
the RTL (among them bits of ``u_cordic_vector.stage_vector[7]``) feed no
output and have no flop in the netlist. The reference holds a few unknown
values (case defaults). The netlist had to match whatever they hold, and the
proof still closed, so they cannot reach an output.

Setup
-----

- Clocks ``core_clk`` and ``adc_clk`` are both listed. With two clocks the
  checker's rule against glitches on clocks and resets is turned off, so
  glitches and crossings are left to timing and the crossing checks of
  sign-off.
- ``scan_en`` is held at 0. The netlist is checked in functional mode only.
- ``scan_out`` is removed from the reference and from a copy of the netlist.
  The RTL ties it low, while the netlist drives it from the last flop of
  each chain.
- A second synthesis run with the level's own script writes the inner
  stages of synthesis, which guide the search. It gave the same netlist as
  ``build/fsi_part/synth.v``, byte for byte, and costs about 6 s and 230 MB
  on 4 threads. The flow's synthesis script is not changed, so neither level
  has to be built again.
- The checker's wall budget is 1800 s, with an outer timeout 600 s later.
  Every run uses 4 threads and works in ``build/equiv/<level>``.

The target passes only when the checker exits with 0 and prints its own
verdict of equivalence. Each run leaves one word in ``build/equiv/<level>/result``.
The job files and the tool commands are in ``tools/equiv.mk`` and
``tools/equiv/``, with the checker's verdict lines in ``tools/equiv/verdicts.txt``.

Results
-------

The flow stamps had moved on since the routed partition was built, because
flow scripts were being edited. All runs therefore set ``EQUIV_PART_NEEDS``
empty and checked the netlist on disk, to avoid starting the flow again.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - result
     - target time
     - check time
   * - ``make equiv-part``
     - ``build/fsi_part/final.v``
     - equivalent, 222 output bits and 616 macro pins compared
     - 13.7 s
     - 6.8 s, 14 s CPU, 0.6 GB
   * - ``make equiv-part-bad``
     - the same, with instance ``_27460_`` changed from ``sg13g2_nand2_1`` to
       ``sg13g2_nor2_1``
     - different, target fails
     - 36.7 s
     - 28.6 s
   * - ``make equiv-part EQUIV_BUDGET=1``
     - ``build/fsi_part/final.v``
     - undecided, target fails
     - 7.1 s
     - 1 s
   * - ``make equiv-part EQUIV_EXE=true``
     - ``build/fsi_part/final.v``
     - failed (exit 0 with no verdict), target fails
     - 5.9 s
     - none
   * - ``make equiv-part EQUIV_PART_NETLIST=build/fsi_part/missing.v``
     - none
     - target fails before the check
     - under 1 s
     - none

For the changed gate, the checker reported differences at the read and
memory enables of the sweep buffer's SRAMs (``u_sweep_buffer.u_sram_b0_h1``
and its neighbours) and named ``_27460_`` as a cell whose change would mend
them all. ``tests/flow/test_equiv.py`` runs both partition targets and
expects ``equivalent`` and ``different``.

Top level
---------

``make equiv-top`` compares the RTL of ``fsi_top``, with the four partitions
as black boxes compared at their pins, against ``build/fsi_top/final.v``. The
top is not routed yet, so we ran it against ``build/fsi_top/synth.v``
(equivalent, 18.4 s) and against a netlist written from the placed top
without its physical-only cells (equivalent, 15 s). Only 6 output bits
remain once ``scan_out`` is removed, but the partitions' and SRAMs' 1,198
pins are compared as well.

The pad library marks every pad as a pad cell, which the checker treats as
a black box. The held ``scan_en`` would then stop at its input pad and never
reach the scan flops that the top is getting. The check therefore reads a
copy of the pad library without that mark, so that pads count as the
buffers that their functions describe. With this copy, swapping the pads of
``sweep_trig`` and ``sweep_dir`` was found, as was a changed gate. The 16
supply pads have no signal pins and are dropped from both designs.

Not covered
-----------

- Scan mode (``scan_en`` at 1), the chain order and ``scan_out``. At the top,
  the partitions' chain outputs to the pins are not checked either, since
  the whole port is removed.
- Glitches on clocks and resets, and clock domain crossings.
- Power connections, which neither netlist carries.
- The top against its routed netlist, which does not exist yet. The routed
  top will carry its own scan chains, and the top's job already holds
  ``scan_en`` and removes ``scan_out`` for them.
