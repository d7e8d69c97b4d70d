# Must fail: the partition asks for signals on M8, above the kit's top routing layer

vt_flavours {LVT RVT SLVT}

slvt_max_percent 35

dont_use {
    {DHLx* "the design has no latches"}
}

levels {
    rll_link {signal {M1 M8} straps {M5 M6}}
    rll_top  {signal {M1 M7} straps {M8 M9}}
}
