# 22 x 3 bump sites at a 50 um pitch, alternating rails, on the M9 straps
# Written by flow/bumps.py from build/sorachi_ecc/final.def
[power]
sources.VDD = [
    ["M9", 37.5, 28.03],
    ["M9", 137.5, 28.03],
    ["M9", 237.5, 28.03],
    ["M9", 337.5, 28.03],
    ["M9", 437.5, 28.03],
    ["M9", 537.5, 28.03],
    ["M9", 637.5, 28.03],
    ["M9", 737.5, 28.03],
    ["M9", 837.5, 28.03],
    ["M9", 937.5, 28.03],
    ["M9", 1037.5, 28.03],
    ["M9", 87.5, 78.03],
    ["M9", 187.5, 78.03],
    ["M9", 287.5, 78.03],
    ["M9", 387.5, 78.03],
    ["M9", 487.5, 78.03],
    ["M9", 587.5, 78.03],
    ["M9", 687.5, 78.03],
    ["M9", 787.5, 78.03],
    ["M9", 887.5, 78.03],
    ["M9", 987.5, 78.03],
    ["M9", 1087.5, 78.03],
    ["M9", 37.5, 128.03],
    ["M9", 137.5, 128.03],
    ["M9", 237.5, 128.03],
    ["M9", 337.5, 128.03],
    ["M9", 437.5, 128.03],
    ["M9", 537.5, 128.03],
    ["M9", 637.5, 128.03],
    ["M9", 737.5, 128.03],
    ["M9", 837.5, 128.03],
    ["M9", 937.5, 128.03],
    ["M9", 1037.5, 128.03],
]
sources.VSS = [
    ["M9", 112.5, 28.03],
    ["M9", 212.5, 28.03],
    ["M9", 312.5, 28.03],
    ["M9", 412.5, 28.03],
    ["M9", 512.5, 28.03],
    ["M9", 612.5, 28.03],
    ["M9", 712.5, 28.03],
    ["M9", 812.5, 28.03],
    ["M9", 912.5, 28.03],
    ["M9", 1012.5, 28.03],
    ["M9", 1112.5, 28.03],
    ["M9", 62.5, 78.03],
    ["M9", 162.5, 78.03],
    ["M9", 262.5, 78.03],
    ["M9", 362.5, 78.03],
    ["M9", 462.5, 78.03],
    ["M9", 562.5, 78.03],
    ["M9", 662.5, 78.03],
    ["M9", 762.5, 78.03],
    ["M9", 862.5, 78.03],
    ["M9", 962.5, 78.03],
    ["M9", 1062.5, 78.03],
    ["M9", 112.5, 128.03],
    ["M9", 212.5, 128.03],
    ["M9", 312.5, 128.03],
    ["M9", 412.5, 128.03],
    ["M9", 512.5, 128.03],
    ["M9", 612.5, 128.03],
    ["M9", 712.5, 128.03],
    ["M9", 812.5, 128.03],
    ["M9", 912.5, 128.03],
    ["M9", 1012.5, 128.03],
    ["M9", 1112.5, 128.03],
]
