# Layout picture
# Writes doc/images/LEVEL.png from the routed DEF; the pictures are generated
# files, made again by the Makefile's pictures target.

source [file dirname [info script]]/settings.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs [design_lefs $design]] {
    read_lef $lef
}
read_def $build_dir/final.def

# About 600 pixels across
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
file mkdir $project_dir/doc/images
save_image -resolution [expr {$width / 600.0}] $project_dir/doc/images/$design.png
puts "picture: doc/images/$design.png"
