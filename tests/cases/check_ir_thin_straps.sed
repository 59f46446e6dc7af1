# ---------------------------------------------------------------------------
# check_ir_thin_straps.sed : the top's M7, M8 and M9 straps drawn thin
# ---------------------------------------------------------------------------
# level: top
# fails: VDD_DEC_total
/^SPECIALNETS/,/^END SPECIALNETS/ s/ M7 544 + SHAPE STRIPE / M7 8 + SHAPE STRIPE /
/^SPECIALNETS/,/^END SPECIALNETS/ s/ M8 2000 + SHAPE STRIPE / M8 100 + SHAPE STRIPE /
/^SPECIALNETS/,/^END SPECIALNETS/ s/ M9 2000 + SHAPE STRIPE / M9 100 + SHAPE STRIPE /
