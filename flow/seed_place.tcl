# First placement

# Place once without timing so that the scan chains can follow location
global_placement -density [place_density_with_lb_addon]
