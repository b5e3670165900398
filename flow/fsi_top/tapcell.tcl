# No tap cells on this kit. Rows stop a few microns short of every macro, which leaves the
# router room at the partition and SRAM pins.
cut_rows -halo_width_x 5.0 -halo_width_y 5.0
