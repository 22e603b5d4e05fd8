# Widen every SLVT BUFx2 to BUFx6f, about 390 um2 more cell area
s/^\(  *\)BUFx2_ASAP7_75t_SL /\1BUFx6f_ASAP7_75t_SL /
