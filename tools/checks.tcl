# End-of-stage checks of laypnr
#
# Each layout script sources this file before it saves its database. Under
# --no-guess the named checks decide the exit code of the stage.

set stage_checks {
    floorplan {}
    scan {}
    pdn power_grid
    global_place {}
    scan_stitch {clocked timed}
    place {placement power_grid clocked timed}
    cts {placement power_grid clocked timed}
    route {placement power_grid clocked timed routed route_violations antennas}
    eco {placement power_grid clocked timed routed route_violations antennas}
    views {}
    abstract {}
    check {}
}

# Before legalization cells sit off their rows, and scan inputs stay open
# until stitching, so supplies and endpoints are judged in later stages.
check_run [dict get $stage_checks $::env(STAGE)]
