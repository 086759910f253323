# Barred cells

# Apply DONT_USE_CELLS before the floorplan step repairs timing, which it does before
# it reads the list itself. Without this, its Vt swap brings in SLVT cells.
set_dont_use $::env(DONT_USE_CELLS)
