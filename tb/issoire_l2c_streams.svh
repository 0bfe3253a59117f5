// ============================================================================
// issoire_l2c_streams.svh : directed stream cases of the testbench
// ============================================================================

    static task automatic streams_hook(string run_name);
    endtask
