# Spare pins that ECOs have connected, one "instance pin" a line, with the level first where the name is not
# unique to one level (mic_quad/spare_g00_nand0 Y). scripts/check_spares.py accepts exactly these.
# Release 2.0 uses no spare.
