# Row cuts

# Cut the rows 1 um clear of each memory's sides, so that the Metal1 rails
# end short of its obstruction instead of touching it. The halos are
# placement blockages, and the row under each memory must stay whole.
cut_rows -halo_width_x 1 -halo_width_y 0
