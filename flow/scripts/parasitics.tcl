# ------------------------------------------------------------------
# parasitics.tcl
# Extraction read per corner as sign-off reads it
# ------------------------------------------------------------------

# Sign-off extracts once with the nominal rules and the tech LEF's cut
# resistances, and reads that extraction with its capacitance scaled by
# 1.12 at the slow corner and 0.88 at the fast one (the C_UNIT of its
# corner SPEFs). The flow does the same, so that its slack is sign-off's.
set corner_cap_scale {slow 1.12 fast 0.88}

proc extract_corners {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    scale_corners $spef
    read_corners $spef
}

# Writes the corner copies of a nominal extraction.
proc scale_corners {spef} {
    global corner_cap_scale
    dict for {corner scale} $corner_cap_scale {
        set scaled [file rootname $spef]_$corner.spef
        exec sed -e "1,20s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $scaled
        if {[exec grep -m1 -c "^\\*C_UNIT $scale PF" $scaled] != 1} {
            error "scale_corners: no C_UNIT line in the head of $spef"
        }
    }
}

proc read_corners {spef} {
    global corner_cap_scale
    dict for {corner scale} $corner_cap_scale {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
}

