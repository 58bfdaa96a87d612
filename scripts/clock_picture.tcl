# openroad -exit scripts/clock_picture.tcl, with DEF, PNG and AREA (x0 y0 x1 y1 in um) in the environment
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/design.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(DEF)

# Clock wiring alone over the cells and macros
set options {}
foreach {control visible} {
    Nets/Power false
    Nets/Ground false
    Nets/Signal false
    Nets/Clock true
    {Instances/Physical/Fill cell} false
} {
    lappend options -display_option [list $control $visible]
}
save_image -area $::env(AREA) -width 1000 {*}$options $::env(PNG)
