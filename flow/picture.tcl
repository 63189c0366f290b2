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

# Leave the supply mesh above M7 out of the picture
# At the top, M8 and M9 each carry a strap of each rail every 6.25 um and
# would cover everything. The database is not written back.
set block [ord::get_db_block]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer in {M8 M9}} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

# About 600 pixels across
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
file mkdir $project_dir/doc/images
save_image -resolution [expr {$width / 600.0}] $project_dir/doc/images/$design.png
puts "picture: doc/images/$design.png"
