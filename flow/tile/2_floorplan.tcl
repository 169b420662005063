set common [file join [file dirname [info script]] .. common]
source $common/platform.tcl
source $common/constraints.tcl
source $common/report.tcl

read_verilog $::env(INPUT).v
link_design $::env(LEVEL)
source $::env(PLATFORM_DIR)/setRC.tcl
read_constraints $::env(SDC_FUNC)
free_scan_enable

# OUTLINE
set width $::env(TILE_WIDTH)
set height $::env(TILE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# M6 BANDS FOR THE TOP
# Bands are centred on multiples of the band pitch, with half bands at the
# two long edges, so a tile mirrored about x (MX) keeps the same bands.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m6 [[ord::get_db_tech] findLayer M6]
set band_pitch [expr {$height / $::env(M6_BANDS)}]
set half_band [expr {$band_pitch / 6.0}]
for {set band 0} {$band <= $::env(M6_BANDS)} {incr band} {
  set low [expr {max(0.0, $band * $band_pitch - $half_band)}]
  set high [expr {min($height, $band * $band_pitch + $half_band)}]
  odb::dbObstruction_create $block $m6 0 [expr {round($low * $dbu)}] \
    [expr {round($width * $dbu)}] [expr {round($high * $dbu)}]
}

# PINS
# Every signal pin is on the south edge, which faces the spine. From west to
# east: lookup request and result, control and retire, both windows bit by
# bit, the header vector and scan. The clock pin sits at the middle.
proc bus_bits {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} $a -> x
    regexp {\[(\d+)\]$} $b -> y
    expr {$x - $y}
  }}} $names
}

set order {}
foreach pattern {res_valid res_ctx* res_hit res_action* req_credit req_valid req_ctx* req_key*
                 ctx_done* ret_valid ret_ctx* wake load0* load1* cfg_start_state* cfg_start_offset*
                 cfg_max_lookups* rst_n} {
  lappend order {*}[bus_bits $pattern]
}
foreach bit0 [bus_bits win0_data*] bit1 [bus_bits win1_data*] { lappend order $bit0 $bit1 }
foreach pattern {hv_data* scan_en scan_in* scan_out*} { lappend order {*}[bus_bits $pattern] }

set placed [llength $order]
set ports [llength [get_ports *]]
if {$placed != $ports - 1} { error "pin order holds $placed of [expr {$ports - 1}] signal ports" }

# Slots: every third M3 track and every second M5 track, clear of the M5
# power straps of the grid and of the clock pin at the middle.
set strap_pitch 5.4
set strap_offset 0.3
set strap_keepout 0.3
set clock_x [expr {$width / 2.0}]
set slots {}
foreach {layer offset pitch step} {M3 0.009 0.036 3 M5 0.012 0.048 2} {
  set x [expr {$offset + $pitch * ceil(($margin - $offset) / $pitch)}]
  while {$x < $width - $margin} {
    set clear [expr {abs($x - $clock_x) > 0.5}]
    if {$layer eq "M5"} {
      set from_strap [expr {fmod($x - $margin - $strap_offset, $strap_pitch)}]
      if {$from_strap < $strap_keepout || $from_strap > $strap_pitch - $strap_keepout} { set clear 0 }
    }
    if {$clear} { lappend slots [list $x $layer] }
    set x [expr {$x + $step * $pitch}]
  }
}
set slots [lsort -real -index 0 $slots]
if {[llength $slots] < $placed} { error "[llength $slots] pin slots for $placed pins" }

# Each pin covers the whole run across the strip along the edge, so a top
# wire that ends anywhere on it has its end-of-line keep-out on its own pin.
set pin_width [dict create]
foreach layer {M3 M5} {
  dict set pin_width $layer [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
}
set spread [expr {double([llength $slots]) / $placed}]
set index 0
foreach port $order {
  lassign [lindex $slots [expr {int($index * $spread)}]] x layer
  place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary \
    -pin_size [list [dict get $pin_width $layer] $::env(PIN_RUN)]
  incr index
}
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary \
  -pin_size [list [dict get $pin_width M5] $::env(PIN_RUN)]

# CHECKPOINT
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
if {[stage_report 2_floorplan]} { exit 1 }
