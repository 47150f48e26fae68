# Length on each layer and vias on each cut of every net's global route, as
# the route stage left them and its estimate reads them: one estimate for
# each layer and cut, with that layer at 1 kohm and 1 fF per micron (or that
# cut at 1 kohm) and the rest at nearly nothing, each written as a
# parasitics file
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
if {![grt::have_routes]} {
    puts "GLOBAL ROUTE LENGTHS FAIL: $::env(CHECK_DB) holds no global routes"
    exit 1
}
file mkdir $::env(LENGTHS_DIR)

set layers {M2 M3 M4 M5 M6 M7}
set cuts {V1 V2 V3 V4 V5 V6}
foreach unit [concat $layers $cuts] {
    foreach layer $layers {
        set value [expr {$layer eq $unit ? 1.0 : 1e-12}]
        set_layer_rc -layer $layer -resistance $value -capacitance $value
    }
    foreach cut $cuts {
        set_layer_rc -via $cut -resistance [expr {$cut eq $unit ? 1.0 : 1e-12}]
    }
    estimate_parasitics -global_routing -spef_file $::env(LENGTHS_DIR)/$unit.spef
}
puts "GLOBAL ROUTE LENGTHS DONE"
