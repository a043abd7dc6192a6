# Hold at the top across the engines' timing models. The model writer keeps
# one clock-to-output arc for each engine output, from the latest path to it
# (OpenSTA's write_timing_model takes the maximum arrival, and writes it
# without the constraints' derates), and the top's hold check derates that
# arc by the constraints' early factor. The earliest path inside the engine
# comes sooner: on run 046's final engine, without derates, the earliest
# arrival at an output in any of the three modes was 95.5% of the model's
# at the fast corner (cand_ready, 15.6 ps sooner) and 95.0% at the slow
# corner (30.6 ps), and at the result outputs about 96.5% (10 ps at fast). Flat timing of run 047
# read the engines' result outputs into the spine's result registers at
# -2.6 ps of hold (fast), where the top's timing through the model read
# +10.1 ps: 12.6 ps, of which the spread gives 8.9.
#
# The top's repair sessions (the ECO rounds, their mode sessions and the
# flavour stage) therefore time the engines' arcs early by 7% more than the
# rest of the design: at the fast corner about 20 ps on a 295 ps arc. A
# derate set on an instance replaces the design's (OpenSTA takes the most
# particular one), so the factor is the product of the two. Sign-off reads
# the models as they are; flat timing reads the engines' own paths.
# scripts/engine_output_spread.tcl measures the spread on a final engine.
set engine_model_early_share 0.93
proc derate_engine_models {} {
    global hard_blocks engine_model_early_share
    # The constraints' early cell derate
    set design_early 0.95
    set factor [expr {$design_early * $engine_model_early_share}]
    set count 0
    foreach master $hard_blocks {
        set cells [get_cells -quiet -filter "ref_name==$master" *]
        if {[llength $cells]} {
            set_timing_derate -early -cell_delay $factor $cells
            incr count [llength $cells]
        }
    }
    if {$count == 0} {
        fail "engine model hold: no instance of $hard_blocks"
    }
    puts [format "FLOW-ECO engine models: early cell derate %.4f on %d instances" $factor $count]
}
