  // RUN: ADC CLOCK STOPPED BETWEEN SWEEPS
  // The ADC parks its clock a few slots after each sweep's last frame and
  // wakes it with the next sweep's first frame, which the interface
  // specification allows. Every sweep must take all its words and end
  // unaborted. +tail=N sets the idle slots sent before the clock parks,
  // +restart=N the core cycles from swp_start to the first frame.
  task automatic run_adcsleep();
    int sweeps, points, restart, tail, frames, missed;
    logic [31:0] count_before, count_after, status;

    sweeps = 4;
    points = 1;
    if (!$value$plusargs("tail=%d", tail))
      tail = 2;
    if (!$value$plusargs("restart=%d", restart))
      restart = 25;

    read_taps();
    frames = 128 * points + taps - 1;
    fill_words(frames, 3);
    adc_wait_idle(10_000);
    adc_stop();
    core_wait(200);

    missed = 0;
    for (int i = 0; i < sweeps; i++) begin
      cfg_read(SAMPLE_COUNT, count_before);
      clear_points();
      pulse_start(1'(i % 2), points);
      core_wait(restart);
      queue_words(0, frames);
      park_tail = tail;
      park_when_empty = 1'b1;
      adc_restart();
      wait (adc_parked == 1'b0);
      wait (adc_parked == 1'b1);
      wait_level(CAPTURE_DONE, 1'b1, 2000, "stat_capture_done");
      core_wait(300);
      cfg_read(SAMPLE_COUNT, count_after);
      cfg_read(PART_STATUS, status);
      $display("adcsleep: sweep %0d took %0d of %0d words, PART_STATUS 0x%02h", i,
               (count_after - count_before) / 4, frames, status[7:0]);
      if ((count_after - count_before) / 4 != frames || status[5])
        missed++;
    end

    if (missed != 0)
      fail($sformatf("%0d of %0d sweeps lost words with the ADC clock stopped between sweeps (tail %0d slots)",
                     missed, sweeps, tail));
  endtask

  // RUN: SWEEP STARTED SOON AFTER AN ABORT
  // A sweep that ends on the ADC-stop count is followed by the next
  // swp_start +settle=N core cycles after stat_capture_done, with the first
  // frame at the testbench's usual delay. The partition must arm within 20
  // core cycles of swp_start and take that sweep whole.
  task automatic run_quickstart();
    int settle, frames, first_frame;

    if (!$value$plusargs("settle=%d", settle))
      settle = 10;
    read_taps();
    frames = 128 + taps - 1;

    adc_wait_idle(10_000);
    clear_points();
    pulse_start(1'b0, 1);
    wait_level(CAPTURE_DONE, 1'b1, STOP_CYCLES + 40, "stat_capture_done after a sweep with no frames");
    check_status(32'h25, 1'b1, "a sweep with no frames");
    core_wait(settle);

    clean_sweep(1'b1, 1, 11, $sformatf("a sweep started %0d cycles after an abort", settle));
  endtask
