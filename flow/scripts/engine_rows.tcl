# Keep-outs round the SRAMs: rows are cut 10 um from their sides and 15 um
# from their pin edge, which leaves the router room to reach the pins.
cut_rows -halo_width_x 10 -halo_width_y 15
