# Row cutting

# Cut one extra row beside each macro, because the counter grid ends the TopMetal1 straps 2 um off the memory and the row just below it would be left without a via
cut_rows -halo_width_x 2.0 -halo_width_y 3.5
