# PSR frame engine after both ECOs: targets of the ECO section of the specification
#
# Entries here bind ahead of the base targets, which the configuration includes after them.

kind = "block"
kit = "ihp-sg13g2"

# Capture stream and update rectangles at the first ECO's budget
[[timing.port]]
name = ["cap_*", "dsc_*"]
modes = ["func"]
input_ns = [0.0, 6.85]
output_ns = [0.0, 6.85]

# Scanout bus, on the east edge after the second ECO, at the base budget
[[timing.port]]
name = ["so_*"]
modes = ["func"]
output_pct = [0.0, 40.0]
