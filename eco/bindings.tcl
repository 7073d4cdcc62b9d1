# ============================================================================
# bindings.tcl   Where the ECO patch's ports join the base layout
# ============================================================================
# pin INSTANCE PIN     the net at that pin of the base layout
# moved INSTANCE PIN   the pin leaves its net and joins the port's net
# buffered PORT        the net behind the port's input buffer
# clock CLOCK          per flop, the leaf net of the nearest register of CLOCK
set bindings {
    clk             {clock clk}
    hclk            {clock hclk}
    hresetn         {buffered hresetn}
    record_error_n  {pin u_record.record_error$_DFF_P_ QN}
    error_flag_next {pin u_ahb_regs.error_flag$_SDFFE_PP0P_ D}
    error_flag_d    {moved u_ahb_regs.error_flag$_SDFFE_PP0P_ D}
}

# The patch's registers stand under this instance of the RTL
set patch_scope u_ahb_regs
