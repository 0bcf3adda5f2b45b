# Drop the capacitance of M4 from the layer values
/-layer M4 /d
