# Slice ECO on the routed database

set build $::env(SLICE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/6_final.odb
source flow/slice/libraries.tcl
source flow/slice/settings.tcl
source flow/slice/write_stage.tcl

# Keep the padding of clock gates and wide cells through legalisation
source flow/common/padding.tcl
padding::apply
source flow/common/eco.tcl
source flow/common/trunk.tcl
source flow/common/port_nets.tcl
source flow/common/fill.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/tbin_slice_func.sdc
read_sdc flow/sdc/tbin_slice_scan_off.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Give port nets their own names
port_nets::rename

# Time on the extracted parasitics
# Read once without a corner, the parasitics left fast-corner hold a few ps away from sign-off's, so each corner
# reads them.
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

# Hold slew under the sign-off's limit
# The kit's Liberty allows more than the 320 ps that sign-off holds every pin to, so repair aims 40 ps lower. Routed
# again round the fixed trunk, an 83-pin net that repair had left under 300 ps reached 332.7 ps (slice-route-10).
set_max_transition 280 [current_design]

# Repair slew, setup and hold on the routed design
set before [eco::snapshot]
remove_fillers
global_route -start_incremental
repair_design
# Every net is routed again after repair, which moved setup by up to 12 ps in slice-route-9, so setup is repaired
# with 15 ps to spare.
repair_timing -setup -skip_pin_swap -setup_margin 15
# Hold inside the slice reads a few ps worse in flat timing across the hierarchy than alone, so repair keeps 8 ps.
repair_timing -hold -hold_margin 8

# Repair shift hold with scan_en free
# Routing every net again moves the scan connections and scan_en's tree as much as any other net.
source flow/slice/scan_enable.tcl
repair_timing -hold -hold_margin 8
eco::buffer_slew_violators BUFx4_ASAP7_75t_R eco_slew

# Legalize the new and resized cells and unroute every net
# Routed again only around the repairs, the slice's router stayed at 692 violations for 60 iterations
# (slice-eco-3). Routing every net again reached none in 41 minutes on 6 threads (slice-eco-4).
eco::legalize $before

# Keep the clock trunk's wire
# Repair leaves clock nets alone and legalization moves only new and resized cells, so the trunk that the route
# stages laid down stays connected and is held fixed while every other net is routed again.
eco::keep_trunk [trunk::nets gpu_clk {}] [eco::moved $before]
eco::unroute_all
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# Route the changed nets
set_routing_layers -signal M2-M6 -clock M5-M6
eco::route $build/eco_drc.rpt
trunk::release

# Fill again and connect supplies
fill::place

# Write the stage and extract its parasitics
write_slice_stage 6_eco_route
