# ============================================================================
# cts_post.tcl  Free clock delay, then the common repair
# ============================================================================

# The free clock's registers (T0, the write register and the valid bits) are
# the tile's port registers. Their short tree put them 54 ps ahead of the
# registers' mean arrival, against a limit of 47 ps. Two buffers at the
# root of that tree move them about 34 ps later.
foreach stage {0 1} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net clk_core_regs \
        -buffer_name free_clock_delay_$stage -net_name free_clock_delayed_$stage
}

source [file join [file dirname [info script]] .. common cts_post.tcl]
