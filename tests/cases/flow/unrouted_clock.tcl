# Bad input for scripts/check_clocks.tcl with CHECK_GLOBAL_ROUTE: the clock net's global routes removed
# The check must stop rather than fall back to another estimate.
[[ord::get_db_block] findNet clk] clearGuides
