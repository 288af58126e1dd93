# One corner and one mode a session. With several corners loaded, the fast model took the slow clock-to-output.
set corner $::env(DFU_VIEWS_CORNER)
set mode $::env(DFU_VIEWS_MODE)
set views $::env(DFU_VIEWS)

# LIBRARIES AND LAYOUT
suppress_message STA 1212
foreach lib $::env(DFU_VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(DFU_VIEWS_ODB)

# PARASITICS AND CONSTRAINTS
# The SDC takes its reference register from the clock arrivals, so the parasitics come first. They are read
# again afterwards because a net that was reduced for an arrival query keeps the loads that it had then.
set spef $::env(DFU_VIEWS_SPEF)
# A placed database has no SPEF, so its early views rest on wires estimated from placement.
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(DFU_VIEWS_SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
}

# VIEWS
# The mode's SDC is written at each corner from a session that read the SDC with its drivers. The timing model must come from
# one without set_driving_cell, since the clk port's driver would enter every arc.
foreach view $::env(DFU_VIEWS_WRITE) {
  switch $view {
    sdc {
      write_sdc -no_timestamp $views/dfu_${mode}_$corner.sdc
    }
    lef {
      write_abstract_lef -bloat_occupied_layers $views/dfu.lef
    }
    model {
      # The model's arcs count from the clk pin, so no source latency may enter them.
      set_clock_latency -source 0 [all_clocks]
      # In the functional mode scan_en is 0, so no SI input is selected and the scan outputs carry no functional
      # data. OpenSTA keeps the SI checks whatever scan_en is held at, so scan_in and scan_out are cut here, for
      # the model alone. scan_en itself stays enabled, since its case analysis must still reach every SE and TE pin.
      if {$mode eq "func"} {
        set_disable_timing [get_ports {scan_in[*]}]

        # A disabled output port keeps its clock-to-output arc, so the buffer in front of each scan_out is
        # disabled instead. It must drive the port alone, or functional paths would be cut with it.
        foreach port [get_ports {scan_out[*]}] {
          set drivers {}
          set others {}
          set pins [[sta::find_pin [get_full_name $port]] connected_pin_iterator]
          while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_top_level_port]} {
              continue
            } elseif {[$pin is_driver]} {
              lappend drivers $pin
            } elseif {[$pin is_leaf]} {
              lappend others $pin
            }
          }
          $pins finish
          set buffer [get_cells -of_objects $drivers]
          if {[llength $drivers] != 1 || [llength $others] > 0
              || [llength [get_pins -of_objects $buffer -filter "direction == input"]] != 1} {
            error "write_views: [get_full_name $port] has no buffer of its own"
          }
          set_disable_timing $buffer
        }
      }
      write_timing_model -library_name dfu_${mode}_$corner -cell_name dfu $views/dfu_${mode}_$corner.lib
    }
    default {
      error "write_views: unknown view $view"
    }
  }
}
