# EQUIVALENCE
# tools/equiv/prove.tcl writes the reference from the RTL, copies the netlist
# without the ports that only layout drives, fills in the job and runs the
# checker. Only exit 0 of the checker passes.
EQUIV_PROVE = tclsh tools/equiv/prove.tcl reference_tool=$(SYNTH) checker=$(EQUIV) template=tools/equiv/job.yaml.in threads=$(EQUIV_THREADS)
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1200

# Scan is stitched in layout: scan_en is held low, and the scan outputs,
# tied low in the RTL, are left out of both designs
EQUIV_SCAN_OPTIONS = remove_ports=scan_out constants=scan_en:0
