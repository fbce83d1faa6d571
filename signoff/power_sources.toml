# Bump feed points on M9, in um, written by flow/power_grid.tcl; commit a copy as signoff/power_sources.toml
[power]
sources.VDD = [["M9", 29.660, 19.000], ["M9", 29.660, 25.000], ["M9", 29.660, 31.000], ["M9", 19.660, 19.000], ["M9", 19.660, 25.000], ["M9", 19.660, 31.000], ["M9", 29.660, 69.000], ["M9", 29.660, 75.000], ["M9", 29.660, 81.000], ["M9", 19.660, 69.000], ["M9", 19.660, 75.000], ["M9", 19.660, 81.000], ["M9", 29.660, 119.000], ["M9", 29.660, 125.000], ["M9", 29.660, 131.000], ["M9", 19.660, 119.000], ["M9", 19.660, 125.000], ["M9", 19.660, 131.000], ["M9", 29.660, 169.000], ["M9", 29.660, 175.000], ["M9", 29.660, 181.000], ["M9", 19.660, 169.000], ["M9", 19.660, 175.000], ["M9", 19.660, 181.000], ["M9", 29.660, 219.000], ["M9", 29.660, 225.000], ["M9", 29.660, 231.000], ["M9", 19.660, 219.000], ["M9", 19.660, 225.000], ["M9", 19.660, 231.000], ["M9", 79.660, 19.000], ["M9", 79.660, 25.000], ["M9", 79.660, 31.000], ["M9", 69.660, 19.000], ["M9", 69.660, 25.000], ["M9", 69.660, 31.000], ["M9", 79.660, 69.000], ["M9", 79.660, 75.000], ["M9", 79.660, 81.000], ["M9", 69.660, 69.000], ["M9", 69.660, 75.000], ["M9", 69.660, 81.000], ["M9", 79.660, 119.000], ["M9", 79.660, 125.000], ["M9", 79.660, 131.000], ["M9", 69.660, 119.000], ["M9", 69.660, 125.000], ["M9", 69.660, 131.000], ["M9", 79.660, 169.000], ["M9", 79.660, 175.000], ["M9", 79.660, 181.000], ["M9", 69.660, 169.000], ["M9", 69.660, 175.000], ["M9", 69.660, 181.000], ["M9", 79.660, 219.000], ["M9", 79.660, 225.000], ["M9", 79.660, 231.000], ["M9", 69.660, 219.000], ["M9", 69.660, 225.000], ["M9", 69.660, 231.000], ["M9", 129.660, 19.000], ["M9", 129.660, 25.000], ["M9", 129.660, 31.000], ["M9", 119.660, 19.000], ["M9", 119.660, 25.000], ["M9", 119.660, 31.000], ["M9", 129.660, 69.000], ["M9", 129.660, 75.000], ["M9", 129.660, 81.000], ["M9", 119.660, 69.000], ["M9", 119.660, 75.000], ["M9", 119.660, 81.000], ["M9", 129.660, 119.000], ["M9", 129.660, 125.000], ["M9", 129.660, 131.000], ["M9", 119.660, 119.000], ["M9", 119.660, 125.000], ["M9", 119.660, 131.000], ["M9", 129.660, 169.000], ["M9", 129.660, 175.000], ["M9", 129.660, 181.000], ["M9", 119.660, 169.000], ["M9", 119.660, 175.000], ["M9", 119.660, 181.000], ["M9", 129.660, 219.000], ["M9", 129.660, 225.000], ["M9", 129.660, 231.000], ["M9", 119.660, 219.000], ["M9", 119.660, 225.000], ["M9", 119.660, 231.000], ["M9", 169.660, 19.000], ["M9", 169.660, 25.000], ["M9", 169.660, 31.000], ["M9", 169.660, 69.000], ["M9", 169.660, 75.000], ["M9", 169.660, 81.000], ["M9", 169.660, 119.000], ["M9", 169.660, 125.000], ["M9", 169.660, 131.000], ["M9", 169.660, 169.000], ["M9", 169.660, 175.000], ["M9", 169.660, 181.000], ["M9", 169.660, 219.000], ["M9", 169.660, 225.000], ["M9", 169.660, 231.000]]
sources.VSS = [["M9", 54.660, 44.000], ["M9", 54.660, 50.000], ["M9", 54.660, 56.000], ["M9", 44.660, 44.000], ["M9", 44.660, 50.000], ["M9", 44.660, 56.000], ["M9", 54.660, 94.000], ["M9", 54.660, 100.000], ["M9", 54.660, 106.000], ["M9", 44.660, 94.000], ["M9", 44.660, 100.000], ["M9", 44.660, 106.000], ["M9", 54.660, 144.000], ["M9", 54.660, 150.000], ["M9", 54.660, 156.000], ["M9", 44.660, 144.000], ["M9", 44.660, 150.000], ["M9", 44.660, 156.000], ["M9", 54.660, 194.000], ["M9", 54.660, 200.000], ["M9", 54.660, 206.000], ["M9", 44.660, 194.000], ["M9", 44.660, 200.000], ["M9", 44.660, 206.000], ["M9", 54.660, 244.000], ["M9", 54.660, 250.000], ["M9", 54.660, 256.000], ["M9", 44.660, 244.000], ["M9", 44.660, 250.000], ["M9", 44.660, 256.000], ["M9", 104.660, 44.000], ["M9", 104.660, 50.000], ["M9", 104.660, 56.000], ["M9", 94.660, 44.000], ["M9", 94.660, 50.000], ["M9", 94.660, 56.000], ["M9", 104.660, 94.000], ["M9", 104.660, 100.000], ["M9", 104.660, 106.000], ["M9", 94.660, 94.000], ["M9", 94.660, 100.000], ["M9", 94.660, 106.000], ["M9", 104.660, 144.000], ["M9", 104.660, 150.000], ["M9", 104.660, 156.000], ["M9", 94.660, 144.000], ["M9", 94.660, 150.000], ["M9", 94.660, 156.000], ["M9", 104.660, 194.000], ["M9", 104.660, 200.000], ["M9", 104.660, 206.000], ["M9", 94.660, 194.000], ["M9", 94.660, 200.000], ["M9", 94.660, 206.000], ["M9", 104.660, 244.000], ["M9", 104.660, 250.000], ["M9", 104.660, 256.000], ["M9", 94.660, 244.000], ["M9", 94.660, 250.000], ["M9", 94.660, 256.000], ["M9", 154.660, 44.000], ["M9", 154.660, 50.000], ["M9", 154.660, 56.000], ["M9", 144.660, 44.000], ["M9", 144.660, 50.000], ["M9", 144.660, 56.000], ["M9", 154.660, 94.000], ["M9", 154.660, 100.000], ["M9", 154.660, 106.000], ["M9", 144.660, 94.000], ["M9", 144.660, 100.000], ["M9", 144.660, 106.000], ["M9", 154.660, 144.000], ["M9", 154.660, 150.000], ["M9", 154.660, 156.000], ["M9", 144.660, 144.000], ["M9", 144.660, 150.000], ["M9", 144.660, 156.000], ["M9", 154.660, 194.000], ["M9", 154.660, 200.000], ["M9", 154.660, 206.000], ["M9", 144.660, 194.000], ["M9", 144.660, 200.000], ["M9", 144.660, 206.000], ["M9", 154.660, 244.000], ["M9", 154.660, 250.000], ["M9", 154.660, 256.000], ["M9", 144.660, 244.000], ["M9", 144.660, 250.000], ["M9", 144.660, 256.000]]
