# Worst slack and total negative slack at each corner, for the run logs

proc timing_summary {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set line [list $stage $corner]
        foreach {check side} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend line [format "%s %.1f tns %.1f" $check $worst $total]
        }
        puts "timing: [join $line {, }]"
    }
}
