# Galveston-ARE sign-off feed points of the 306.18 um outline (release 1.1, its ECOs, the 1 GHz grade and the
# derivative with 256x128 SRAMs): each rail's M9 straps fed every 50 um, as the switch's grid lands on them

[power]
sources.VDD = [["M9", 20.740, 25.0], ["M9", 20.740, 75.0], ["M9", 20.740, 125.0], ["M9", 20.740, 175.0], ["M9", 45.740, 25.0], ["M9", 45.740, 75.0], ["M9", 45.740, 125.0], ["M9", 45.740, 175.0], ["M9", 70.740, 25.0], ["M9", 70.740, 75.0], ["M9", 70.740, 125.0], ["M9", 70.740, 175.0], ["M9", 95.740, 25.0], ["M9", 95.740, 75.0], ["M9", 95.740, 125.0], ["M9", 95.740, 175.0], ["M9", 120.740, 25.0], ["M9", 120.740, 75.0], ["M9", 120.740, 125.0], ["M9", 120.740, 175.0], ["M9", 145.740, 25.0], ["M9", 145.740, 75.0], ["M9", 145.740, 125.0], ["M9", 145.740, 175.0], ["M9", 170.740, 25.0], ["M9", 170.740, 75.0], ["M9", 170.740, 125.0], ["M9", 170.740, 175.0], ["M9", 195.740, 25.0], ["M9", 195.740, 75.0], ["M9", 195.740, 125.0], ["M9", 195.740, 175.0], ["M9", 220.740, 25.0], ["M9", 220.740, 75.0], ["M9", 220.740, 125.0], ["M9", 220.740, 175.0], ["M9", 245.740, 25.0], ["M9", 245.740, 75.0], ["M9", 245.740, 125.0], ["M9", 245.740, 175.0], ["M9", 270.740, 25.0], ["M9", 270.740, 75.0], ["M9", 270.740, 125.0], ["M9", 270.740, 175.0], ["M9", 295.740, 25.0], ["M9", 295.740, 75.0], ["M9", 295.740, 125.0], ["M9", 295.740, 175.0]]
sources.VSS = [["M9", 8.240, 25.0], ["M9", 8.240, 75.0], ["M9", 8.240, 125.0], ["M9", 8.240, 175.0], ["M9", 33.240, 25.0], ["M9", 33.240, 75.0], ["M9", 33.240, 125.0], ["M9", 33.240, 175.0], ["M9", 58.240, 25.0], ["M9", 58.240, 75.0], ["M9", 58.240, 125.0], ["M9", 58.240, 175.0], ["M9", 83.240, 25.0], ["M9", 83.240, 75.0], ["M9", 83.240, 125.0], ["M9", 83.240, 175.0], ["M9", 108.240, 25.0], ["M9", 108.240, 75.0], ["M9", 108.240, 125.0], ["M9", 108.240, 175.0], ["M9", 133.240, 25.0], ["M9", 133.240, 75.0], ["M9", 133.240, 125.0], ["M9", 133.240, 175.0], ["M9", 158.240, 25.0], ["M9", 158.240, 75.0], ["M9", 158.240, 125.0], ["M9", 158.240, 175.0], ["M9", 183.240, 25.0], ["M9", 183.240, 75.0], ["M9", 183.240, 125.0], ["M9", 183.240, 175.0], ["M9", 208.240, 25.0], ["M9", 208.240, 75.0], ["M9", 208.240, 125.0], ["M9", 208.240, 175.0], ["M9", 233.240, 25.0], ["M9", 233.240, 75.0], ["M9", 233.240, 125.0], ["M9", 233.240, 175.0], ["M9", 258.240, 25.0], ["M9", 258.240, 75.0], ["M9", 258.240, 125.0], ["M9", 258.240, 175.0], ["M9", 283.240, 25.0], ["M9", 283.240, 75.0], ["M9", 283.240, 125.0], ["M9", 283.240, 175.0]]
