# Setup repair right after the placement's design repair, ahead of legalization. Long select
# nets left on minimum buffers cost over 2 ns here, which the tree stage would inherit. Hold
# waits for the clock tree.
repair_timing_helper -setup
