# No tap cells on this kit. Rows stop one row short of every SRAM, which keeps the pin edge
# reachable, and the 9.6 um gap between the two columns holds no rows at all.
cut_rows -halo_width_x 4.8 -halo_width_y 3.78
