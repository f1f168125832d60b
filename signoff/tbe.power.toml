# generated from the top's floorplan by scripts/power_taps.py (make power-taps)
[power]
sources.VDD = [
    ["TopMetal1", 1838.08, 933.66],  # centre
    ["TopMetal1", 930.88, 472.39],  # south-west
    ["TopMetal1", 2745.28, 658.19],  # south-east
    ["TopMetal1", 930.88, 1394.93],  # north-west
    ["TopMetal1", 2745.28, 1394.93],  # north-east
]
sources.VDD_SW = [
    ["TopMetal1", 3047.68, 332.64],  # centre
    ["TopMetal1", 2820.88, 177.55],  # south-west
    ["TopMetal1", 3350.08, 177.55],  # south-east
    ["TopMetal1", 2820.88, 487.73],  # north-west
    ["TopMetal1", 3350.08, 487.73],  # north-east
]
sources.VSS = [
    ["TopMetal1", 1875.88, 933.66],  # centre
    ["TopMetal1", 968.68, 472.185],  # south-west
    ["TopMetal1", 2783.08, 472.185],  # south-east
    ["TopMetal1", 968.68, 1395.135],  # north-west
    ["TopMetal1", 2783.08, 1395.135],  # north-east
]
