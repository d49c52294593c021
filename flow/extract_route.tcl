# Parasitics of the routed database, extracted in a session of their own
# extract_parasitics rewrites the wires of the database that it runs on and drops the router's patch
# shapes (on the kit's small gcd design, 16,985 wire codes with 507 patches became 8,074 with none, and
# an ECO router that then ran in the same session started from 5,524 violations where one that read the
# SPEF of a separate session started from 4). Every stage that edits the routed database therefore
# reads this SPEF and never extracts in its own session.
source flow/common.tcl
set stage [setting EXTRACT_STAGE route]
read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
puts "extract_route: wrote $build_dir/$stage.spef"
