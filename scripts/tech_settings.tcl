# Technology settings read by tech_setup.tcl

vt_flavours {LVT RVT SLVT}

slvt_max_percent 35

dont_use {
    {DHLx* "the design has no latches, and scan lockup latches are placed by the scan script"}
    {DLLx* "the design has no latches, and scan lockup latches are placed by the scan script"}
}

levels {
    rll_link {signal {M1 M6} straps {M5 M6}}
    rll_top  {signal {M1 M7} straps {M8 M9}}
}
