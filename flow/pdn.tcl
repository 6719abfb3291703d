# ==============================================================================
# pdn.tcl : power grid from M1 rails to the M8 and M9 mesh
# ==============================================================================

source flow/common.tcl
open_stage scan

set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The block's supply pins are on the M9 straps, and the keep-out's
# obstructions cut every layer.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513

# M6 and M8 both run east-west. A VDD and a VSS strap of M8 lie in each gap
# between two M6 pairs, and each is joined to the M5 straps below by stacked
# vias, so that M7 holds only via landings. At 0.6 um the M8 strap bounds the
# stack to seven cut rows and its M6 landing under the deck's 640 nm (M6.W.2).
# On run r09's placement and powers, the grid's static drop on VDD was 4.20%
# with one 1.6 um M8 strap a net every 21.6 um and a full stack, 6.16% with
# that stack cut to six rows, 2.85% at 10.8 um, and 1.88% with this grid
# (OpenROAD's analyze_power_grid on the M9 straps, the 3% limit's powers).
add_pdn_stripe -grid core -layer M8 -width 0.600 -spacing 2.100 -pitch 5.400 -offset 1.800
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 9.200 -pitch 21.600 -offset 5.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut pitch breaks the V6 spacing (45 nm) in the stack and
# the V8 spacing in the mesh.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The memories' supply pins are M4 bars across their full width; the core's
# M5 straps cross them.
define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
    error "$net grid: $message"
  }
}

# Nothing of the grid may reach into the keep-out.
set keepout_x0 [block_value keepout_x0]
set keepout_x1 [block_value keepout_x1]
set keepout_y1 [block_value keepout_y1]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $keepout_x1 && [$box xMax] > $keepout_x0 && [$box yMin] < $keepout_y1} {
        error "$net shape at [$box xMin] [$box yMin] reaches into the keep-out"
      }
    }
  }
}

write_db $build_dir/pdn.odb
