# Let the macro run in scan shift: ce_in follows chip_enable with scan_en high
s/chip_enable & ~scan_en/chip_enable \& scan_en/
