# LAYERS
# Metal1 carries the rails and the cells' pins, so signals route from Metal2 up, and nothing goes
# above Metal5, which the grid shares. TopMetal2 belongs to the chip.
set route_layers Metal2-Metal5
set route_bottom Metal2
set route_top Metal5

# GLOBAL ROUTE
# Capacity kept back on each layer for detailed routing. With more held back on Metal2 and Metal3
# (0.65 and 0.5), clock trunks near the inner corner took detours of up to 3.7 mm, which cost
# 1.3 ns of hold.
set layer_adjustment {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.05}
set congestion_iterations 100

# REPAIR
# Sign-off extracts the slow corner with about 11% more capacitance than the router.
set repair_margin 20           ;# percent of the slew and load limits
# Setup repair on global and detailed routes works on paths below the slow-corner target of +1.0 ns;
# detailed routes took up to 0.5 ns from paths that the tree stage had left at +1.4 ns.
set routed_setup_margin 1.0    ;# ns

# ANTENNAS
set antenna_diode sg13g2_antennanp
set antenna_margin 10          ;# percent below the allowed ratio

# DETAILED ROUTE
set route_threads 8
set route_iterations 64

# FILL
# Plain fillers only: the decap cells break rule M1.b next to the rails.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ROUTED REPAIR
# Hold margin for rounds on extracted wires, which read as sign-off's within 5 ps
set routed_hold_margin 0.05
set routed_rounds 3
