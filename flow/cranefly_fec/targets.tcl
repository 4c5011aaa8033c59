# =============================================================================
# targets.tcl : cranefly_fec floorplan targets
# =============================================================================

# Framer bus, pins and slots
set target(framer_bits)       513
set target(bus_layer)         M6
set target(top_routing_layer) M7
set target(slot_origin)       0.016
set target(slot_pitch)        0.128
set target(band_gap)          1.08

# Other ports by edge; those on the west and east edges stay within the
# spine's height
set target(pin_sides) {
  west  {llr_*}
  east  {dec_*}
  north {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}
  south {clk rst_n scan_en scan_in* scan_out*}
}

# Spine: the tallest memory, a margin above and below it, and up to one row
set target(spine_margin)      5.4
set target(spine_slack)       0.27

# Outline in um and um2; the two edge distances together make one channel
# when slices abut
set target(die_area)          64400
set target(aspect)            {1.7 2.3}
set target(channel)           12.0
set target(edges)             12.0

# Framer stage fences
set target(fence_width)       21.6
set target(fence_type)        EXCLUSIVE

# Supply rails: each rail has M5 straps every 2.16 um, so no point of it
# should lie much more than one strap pitch from a via to them
set target(rail_reach)        2.7
