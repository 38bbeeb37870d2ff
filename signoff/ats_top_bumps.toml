# Bump feed points of the top, written by flow/ats_top/bumps.tcl at the floorplan
# (build/ats_top/power_sources.toml) and copied here unchanged.
[power]
sources.VDD = [["M9", 22.315, 19.000], ["M9", 22.315, 25.000], ["M9", 22.315, 31.000], ["M9", 16.065, 19.000], ["M9", 16.065, 25.000], ["M9", 16.065, 31.000], ["M9", 22.315, 69.000], ["M9", 22.315, 75.000], ["M9", 22.315, 81.000], ["M9", 16.065, 69.000], ["M9", 16.065, 75.000], ["M9", 16.065, 81.000], ["M9", 22.315, 119.000], ["M9", 22.315, 125.000], ["M9", 22.315, 131.000], ["M9", 16.065, 119.000], ["M9", 16.065, 125.000], ["M9", 16.065, 131.000], ["M9", 22.315, 169.000], ["M9", 22.315, 175.000], ["M9", 22.315, 181.000], ["M9", 16.065, 169.000], ["M9", 16.065, 175.000], ["M9", 16.065, 181.000], ["M9", 22.315, 219.000], ["M9", 22.315, 225.000], ["M9", 22.315, 231.000], ["M9", 16.065, 219.000], ["M9", 16.065, 225.000], ["M9", 16.065, 231.000], ["M9", 72.315, 19.000], ["M9", 72.315, 25.000], ["M9", 72.315, 31.000], ["M9", 66.065, 19.000], ["M9", 66.065, 25.000], ["M9", 66.065, 31.000], ["M9", 72.315, 69.000], ["M9", 72.315, 75.000], ["M9", 72.315, 81.000], ["M9", 66.065, 69.000], ["M9", 66.065, 75.000], ["M9", 66.065, 81.000], ["M9", 72.315, 119.000], ["M9", 72.315, 125.000], ["M9", 72.315, 131.000], ["M9", 66.065, 119.000], ["M9", 66.065, 125.000], ["M9", 66.065, 131.000], ["M9", 72.315, 169.000], ["M9", 72.315, 175.000], ["M9", 72.315, 181.000], ["M9", 66.065, 169.000], ["M9", 66.065, 175.000], ["M9", 66.065, 181.000], ["M9", 72.315, 219.000], ["M9", 72.315, 225.000], ["M9", 72.315, 231.000], ["M9", 66.065, 219.000], ["M9", 66.065, 225.000], ["M9", 66.065, 231.000], ["M9", 122.315, 19.000], ["M9", 122.315, 25.000], ["M9", 122.315, 31.000], ["M9", 116.065, 19.000], ["M9", 116.065, 25.000], ["M9", 116.065, 31.000], ["M9", 122.315, 69.000], ["M9", 122.315, 75.000], ["M9", 122.315, 81.000], ["M9", 116.065, 69.000], ["M9", 116.065, 75.000], ["M9", 116.065, 81.000], ["M9", 122.315, 119.000], ["M9", 122.315, 125.000], ["M9", 122.315, 131.000], ["M9", 116.065, 119.000], ["M9", 116.065, 125.000], ["M9", 116.065, 131.000], ["M9", 122.315, 169.000], ["M9", 122.315, 175.000], ["M9", 122.315, 181.000], ["M9", 116.065, 169.000], ["M9", 116.065, 175.000], ["M9", 116.065, 181.000], ["M9", 122.315, 219.000], ["M9", 122.315, 225.000], ["M9", 122.315, 231.000], ["M9", 116.065, 219.000], ["M9", 116.065, 225.000], ["M9", 116.065, 231.000], ["M9", 172.315, 19.000], ["M9", 172.315, 25.000], ["M9", 172.315, 31.000], ["M9", 166.065, 19.000], ["M9", 166.065, 25.000], ["M9", 166.065, 31.000], ["M9", 172.315, 69.000], ["M9", 172.315, 75.000], ["M9", 172.315, 81.000], ["M9", 166.065, 69.000], ["M9", 166.065, 75.000], ["M9", 166.065, 81.000], ["M9", 172.315, 119.000], ["M9", 172.315, 125.000], ["M9", 172.315, 131.000], ["M9", 166.065, 119.000], ["M9", 166.065, 125.000], ["M9", 166.065, 131.000], ["M9", 172.315, 169.000], ["M9", 172.315, 175.000], ["M9", 172.315, 181.000], ["M9", 166.065, 169.000], ["M9", 166.065, 175.000], ["M9", 166.065, 181.000], ["M9", 172.315, 219.000], ["M9", 172.315, 225.000], ["M9", 172.315, 231.000], ["M9", 166.065, 219.000], ["M9", 166.065, 225.000], ["M9", 166.065, 231.000], ["M9", 222.315, 19.000], ["M9", 222.315, 25.000], ["M9", 222.315, 31.000], ["M9", 216.065, 19.000], ["M9", 216.065, 25.000], ["M9", 216.065, 31.000], ["M9", 222.315, 69.000], ["M9", 222.315, 75.000], ["M9", 222.315, 81.000], ["M9", 216.065, 69.000], ["M9", 216.065, 75.000], ["M9", 216.065, 81.000], ["M9", 222.315, 119.000], ["M9", 222.315, 125.000], ["M9", 222.315, 131.000], ["M9", 216.065, 119.000], ["M9", 216.065, 125.000], ["M9", 216.065, 131.000], ["M9", 222.315, 169.000], ["M9", 222.315, 175.000], ["M9", 222.315, 181.000], ["M9", 216.065, 169.000], ["M9", 216.065, 175.000], ["M9", 216.065, 181.000], ["M9", 222.315, 219.000], ["M9", 222.315, 225.000], ["M9", 222.315, 231.000], ["M9", 216.065, 219.000], ["M9", 216.065, 225.000], ["M9", 216.065, 231.000], ["M9", 272.315, 19.000], ["M9", 272.315, 25.000], ["M9", 272.315, 31.000], ["M9", 266.065, 19.000], ["M9", 266.065, 25.000], ["M9", 266.065, 31.000], ["M9", 272.315, 69.000], ["M9", 272.315, 75.000], ["M9", 272.315, 81.000], ["M9", 266.065, 69.000], ["M9", 266.065, 75.000], ["M9", 266.065, 81.000], ["M9", 272.315, 119.000], ["M9", 272.315, 125.000], ["M9", 272.315, 131.000], ["M9", 266.065, 119.000], ["M9", 266.065, 125.000], ["M9", 266.065, 131.000], ["M9", 272.315, 169.000], ["M9", 272.315, 175.000], ["M9", 272.315, 181.000], ["M9", 266.065, 169.000], ["M9", 266.065, 175.000], ["M9", 266.065, 181.000], ["M9", 272.315, 219.000], ["M9", 272.315, 225.000], ["M9", 272.315, 231.000], ["M9", 266.065, 219.000], ["M9", 266.065, 225.000], ["M9", 266.065, 231.000], ["M9", 322.315, 19.000], ["M9", 322.315, 25.000], ["M9", 322.315, 31.000], ["M9", 316.065, 19.000], ["M9", 316.065, 25.000], ["M9", 316.065, 31.000], ["M9", 322.315, 69.000], ["M9", 322.315, 75.000], ["M9", 322.315, 81.000], ["M9", 316.065, 69.000], ["M9", 316.065, 75.000], ["M9", 316.065, 81.000], ["M9", 322.315, 119.000], ["M9", 322.315, 125.000], ["M9", 322.315, 131.000], ["M9", 316.065, 119.000], ["M9", 316.065, 125.000], ["M9", 316.065, 131.000], ["M9", 322.315, 169.000], ["M9", 322.315, 175.000], ["M9", 322.315, 181.000], ["M9", 316.065, 169.000], ["M9", 316.065, 175.000], ["M9", 316.065, 181.000], ["M9", 322.315, 219.000], ["M9", 322.315, 225.000], ["M9", 322.315, 231.000], ["M9", 316.065, 219.000], ["M9", 316.065, 225.000], ["M9", 316.065, 231.000], ["M9", 372.315, 19.000], ["M9", 372.315, 25.000], ["M9", 372.315, 31.000], ["M9", 366.065, 19.000], ["M9", 366.065, 25.000], ["M9", 366.065, 31.000], ["M9", 372.315, 69.000], ["M9", 372.315, 75.000], ["M9", 372.315, 81.000], ["M9", 366.065, 69.000], ["M9", 366.065, 75.000], ["M9", 366.065, 81.000], ["M9", 372.315, 119.000], ["M9", 372.315, 125.000], ["M9", 372.315, 131.000], ["M9", 366.065, 119.000], ["M9", 366.065, 125.000], ["M9", 366.065, 131.000], ["M9", 372.315, 169.000], ["M9", 372.315, 175.000], ["M9", 372.315, 181.000], ["M9", 366.065, 169.000], ["M9", 366.065, 175.000], ["M9", 366.065, 181.000], ["M9", 372.315, 219.000], ["M9", 372.315, 225.000], ["M9", 372.315, 231.000], ["M9", 366.065, 219.000], ["M9", 366.065, 225.000], ["M9", 366.065, 231.000], ["M9", 422.315, 19.000], ["M9", 422.315, 25.000], ["M9", 422.315, 31.000], ["M9", 416.065, 19.000], ["M9", 416.065, 25.000], ["M9", 416.065, 31.000], ["M9", 422.315, 69.000], ["M9", 422.315, 75.000], ["M9", 422.315, 81.000], ["M9", 416.065, 69.000], ["M9", 416.065, 75.000], ["M9", 416.065, 81.000], ["M9", 422.315, 119.000], ["M9", 422.315, 125.000], ["M9", 422.315, 131.000], ["M9", 416.065, 119.000], ["M9", 416.065, 125.000], ["M9", 416.065, 131.000], ["M9", 422.315, 169.000], ["M9", 422.315, 175.000], ["M9", 422.315, 181.000], ["M9", 416.065, 169.000], ["M9", 416.065, 175.000], ["M9", 416.065, 181.000], ["M9", 422.315, 219.000], ["M9", 422.315, 225.000], ["M9", 422.315, 231.000], ["M9", 416.065, 219.000], ["M9", 416.065, 225.000], ["M9", 416.065, 231.000], ["M9", 472.315, 19.000], ["M9", 472.315, 25.000], ["M9", 472.315, 31.000], ["M9", 466.065, 19.000], ["M9", 466.065, 25.000], ["M9", 466.065, 31.000], ["M9", 472.315, 69.000], ["M9", 472.315, 75.000], ["M9", 472.315, 81.000], ["M9", 466.065, 69.000], ["M9", 466.065, 75.000], ["M9", 466.065, 81.000], ["M9", 472.315, 119.000], ["M9", 472.315, 125.000], ["M9", 472.315, 131.000], ["M9", 466.065, 119.000], ["M9", 466.065, 125.000], ["M9", 466.065, 131.000], ["M9", 472.315, 169.000], ["M9", 472.315, 175.000], ["M9", 472.315, 181.000], ["M9", 466.065, 169.000], ["M9", 466.065, 175.000], ["M9", 466.065, 181.000], ["M9", 472.315, 219.000], ["M9", 472.315, 225.000], ["M9", 472.315, 231.000], ["M9", 466.065, 219.000], ["M9", 466.065, 225.000], ["M9", 466.065, 231.000], ["M9", 522.315, 19.000], ["M9", 522.315, 25.000], ["M9", 522.315, 31.000], ["M9", 516.065, 19.000], ["M9", 516.065, 25.000], ["M9", 516.065, 31.000], ["M9", 522.315, 69.000], ["M9", 522.315, 75.000], ["M9", 522.315, 81.000], ["M9", 516.065, 69.000], ["M9", 516.065, 75.000], ["M9", 516.065, 81.000], ["M9", 522.315, 119.000], ["M9", 522.315, 125.000], ["M9", 522.315, 131.000], ["M9", 516.065, 119.000], ["M9", 516.065, 125.000], ["M9", 516.065, 131.000], ["M9", 522.315, 169.000], ["M9", 522.315, 175.000], ["M9", 522.315, 181.000], ["M9", 516.065, 169.000], ["M9", 516.065, 175.000], ["M9", 516.065, 181.000], ["M9", 522.315, 219.000], ["M9", 522.315, 225.000], ["M9", 522.315, 231.000], ["M9", 516.065, 219.000], ["M9", 516.065, 225.000], ["M9", 516.065, 231.000]]
sources.VSS = [["M9", 25.440, 44.000], ["M9", 25.440, 50.000], ["M9", 25.440, 56.000], ["M9", 19.190, 44.000], ["M9", 19.190, 50.000], ["M9", 19.190, 56.000], ["M9", 12.940, 44.000], ["M9", 12.940, 50.000], ["M9", 12.940, 56.000], ["M9", 25.440, 94.000], ["M9", 25.440, 100.000], ["M9", 25.440, 106.000], ["M9", 19.190, 94.000], ["M9", 19.190, 100.000], ["M9", 19.190, 106.000], ["M9", 12.940, 94.000], ["M9", 12.940, 100.000], ["M9", 12.940, 106.000], ["M9", 25.440, 144.000], ["M9", 25.440, 150.000], ["M9", 25.440, 156.000], ["M9", 19.190, 144.000], ["M9", 19.190, 150.000], ["M9", 19.190, 156.000], ["M9", 12.940, 144.000], ["M9", 12.940, 150.000], ["M9", 12.940, 156.000], ["M9", 25.440, 194.000], ["M9", 25.440, 200.000], ["M9", 25.440, 206.000], ["M9", 19.190, 194.000], ["M9", 19.190, 200.000], ["M9", 19.190, 206.000], ["M9", 12.940, 194.000], ["M9", 12.940, 200.000], ["M9", 12.940, 206.000], ["M9", 25.440, 244.000], ["M9", 25.440, 250.000], ["M9", 25.440, 256.000], ["M9", 19.190, 244.000], ["M9", 19.190, 250.000], ["M9", 19.190, 256.000], ["M9", 12.940, 244.000], ["M9", 12.940, 250.000], ["M9", 12.940, 256.000], ["M9", 75.440, 44.000], ["M9", 75.440, 50.000], ["M9", 75.440, 56.000], ["M9", 69.190, 44.000], ["M9", 69.190, 50.000], ["M9", 69.190, 56.000], ["M9", 62.940, 44.000], ["M9", 62.940, 50.000], ["M9", 62.940, 56.000], ["M9", 75.440, 94.000], ["M9", 75.440, 100.000], ["M9", 75.440, 106.000], ["M9", 69.190, 94.000], ["M9", 69.190, 100.000], ["M9", 69.190, 106.000], ["M9", 62.940, 94.000], ["M9", 62.940, 100.000], ["M9", 62.940, 106.000], ["M9", 75.440, 144.000], ["M9", 75.440, 150.000], ["M9", 75.440, 156.000], ["M9", 69.190, 144.000], ["M9", 69.190, 150.000], ["M9", 69.190, 156.000], ["M9", 62.940, 144.000], ["M9", 62.940, 150.000], ["M9", 62.940, 156.000], ["M9", 75.440, 194.000], ["M9", 75.440, 200.000], ["M9", 75.440, 206.000], ["M9", 69.190, 194.000], ["M9", 69.190, 200.000], ["M9", 69.190, 206.000], ["M9", 62.940, 194.000], ["M9", 62.940, 200.000], ["M9", 62.940, 206.000], ["M9", 75.440, 244.000], ["M9", 75.440, 250.000], ["M9", 75.440, 256.000], ["M9", 69.190, 244.000], ["M9", 69.190, 250.000], ["M9", 69.190, 256.000], ["M9", 62.940, 244.000], ["M9", 62.940, 250.000], ["M9", 62.940, 256.000], ["M9", 125.440, 44.000], ["M9", 125.440, 50.000], ["M9", 125.440, 56.000], ["M9", 119.190, 44.000], ["M9", 119.190, 50.000], ["M9", 119.190, 56.000], ["M9", 112.940, 44.000], ["M9", 112.940, 50.000], ["M9", 112.940, 56.000], ["M9", 125.440, 94.000], ["M9", 125.440, 100.000], ["M9", 125.440, 106.000], ["M9", 119.190, 94.000], ["M9", 119.190, 100.000], ["M9", 119.190, 106.000], ["M9", 112.940, 94.000], ["M9", 112.940, 100.000], ["M9", 112.940, 106.000], ["M9", 125.440, 144.000], ["M9", 125.440, 150.000], ["M9", 125.440, 156.000], ["M9", 119.190, 144.000], ["M9", 119.190, 150.000], ["M9", 119.190, 156.000], ["M9", 112.940, 144.000], ["M9", 112.940, 150.000], ["M9", 112.940, 156.000], ["M9", 125.440, 194.000], ["M9", 125.440, 200.000], ["M9", 125.440, 206.000], ["M9", 119.190, 194.000], ["M9", 119.190, 200.000], ["M9", 119.190, 206.000], ["M9", 112.940, 194.000], ["M9", 112.940, 200.000], ["M9", 112.940, 206.000], ["M9", 125.440, 244.000], ["M9", 125.440, 250.000], ["M9", 125.440, 256.000], ["M9", 119.190, 244.000], ["M9", 119.190, 250.000], ["M9", 119.190, 256.000], ["M9", 112.940, 244.000], ["M9", 112.940, 250.000], ["M9", 112.940, 256.000], ["M9", 175.440, 44.000], ["M9", 175.440, 50.000], ["M9", 175.440, 56.000], ["M9", 169.190, 44.000], ["M9", 169.190, 50.000], ["M9", 169.190, 56.000], ["M9", 162.940, 44.000], ["M9", 162.940, 50.000], ["M9", 162.940, 56.000], ["M9", 175.440, 94.000], ["M9", 175.440, 100.000], ["M9", 175.440, 106.000], ["M9", 169.190, 94.000], ["M9", 169.190, 100.000], ["M9", 169.190, 106.000], ["M9", 162.940, 94.000], ["M9", 162.940, 100.000], ["M9", 162.940, 106.000], ["M9", 175.440, 144.000], ["M9", 175.440, 150.000], ["M9", 175.440, 156.000], ["M9", 169.190, 144.000], ["M9", 169.190, 150.000], ["M9", 169.190, 156.000], ["M9", 162.940, 144.000], ["M9", 162.940, 150.000], ["M9", 162.940, 156.000], ["M9", 175.440, 194.000], ["M9", 175.440, 200.000], ["M9", 175.440, 206.000], ["M9", 169.190, 194.000], ["M9", 169.190, 200.000], ["M9", 169.190, 206.000], ["M9", 162.940, 194.000], ["M9", 162.940, 200.000], ["M9", 162.940, 206.000], ["M9", 175.440, 244.000], ["M9", 175.440, 250.000], ["M9", 175.440, 256.000], ["M9", 169.190, 244.000], ["M9", 169.190, 250.000], ["M9", 169.190, 256.000], ["M9", 162.940, 244.000], ["M9", 162.940, 250.000], ["M9", 162.940, 256.000], ["M9", 225.440, 44.000], ["M9", 225.440, 50.000], ["M9", 225.440, 56.000], ["M9", 219.190, 44.000], ["M9", 219.190, 50.000], ["M9", 219.190, 56.000], ["M9", 212.940, 44.000], ["M9", 212.940, 50.000], ["M9", 212.940, 56.000], ["M9", 225.440, 94.000], ["M9", 225.440, 100.000], ["M9", 225.440, 106.000], ["M9", 219.190, 94.000], ["M9", 219.190, 100.000], ["M9", 219.190, 106.000], ["M9", 212.940, 94.000], ["M9", 212.940, 100.000], ["M9", 212.940, 106.000], ["M9", 225.440, 144.000], ["M9", 225.440, 150.000], ["M9", 225.440, 156.000], ["M9", 219.190, 144.000], ["M9", 219.190, 150.000], ["M9", 219.190, 156.000], ["M9", 212.940, 144.000], ["M9", 212.940, 150.000], ["M9", 212.940, 156.000], ["M9", 225.440, 194.000], ["M9", 225.440, 200.000], ["M9", 225.440, 206.000], ["M9", 219.190, 194.000], ["M9", 219.190, 200.000], ["M9", 219.190, 206.000], ["M9", 212.940, 194.000], ["M9", 212.940, 200.000], ["M9", 212.940, 206.000], ["M9", 225.440, 244.000], ["M9", 225.440, 250.000], ["M9", 225.440, 256.000], ["M9", 219.190, 244.000], ["M9", 219.190, 250.000], ["M9", 219.190, 256.000], ["M9", 212.940, 244.000], ["M9", 212.940, 250.000], ["M9", 212.940, 256.000], ["M9", 275.440, 44.000], ["M9", 275.440, 50.000], ["M9", 275.440, 56.000], ["M9", 269.190, 44.000], ["M9", 269.190, 50.000], ["M9", 269.190, 56.000], ["M9", 262.940, 44.000], ["M9", 262.940, 50.000], ["M9", 262.940, 56.000], ["M9", 275.440, 94.000], ["M9", 275.440, 100.000], ["M9", 275.440, 106.000], ["M9", 269.190, 94.000], ["M9", 269.190, 100.000], ["M9", 269.190, 106.000], ["M9", 262.940, 94.000], ["M9", 262.940, 100.000], ["M9", 262.940, 106.000], ["M9", 275.440, 144.000], ["M9", 275.440, 150.000], ["M9", 275.440, 156.000], ["M9", 269.190, 144.000], ["M9", 269.190, 150.000], ["M9", 269.190, 156.000], ["M9", 262.940, 144.000], ["M9", 262.940, 150.000], ["M9", 262.940, 156.000], ["M9", 275.440, 194.000], ["M9", 275.440, 200.000], ["M9", 275.440, 206.000], ["M9", 269.190, 194.000], ["M9", 269.190, 200.000], ["M9", 269.190, 206.000], ["M9", 262.940, 194.000], ["M9", 262.940, 200.000], ["M9", 262.940, 206.000], ["M9", 275.440, 244.000], ["M9", 275.440, 250.000], ["M9", 275.440, 256.000], ["M9", 269.190, 244.000], ["M9", 269.190, 250.000], ["M9", 269.190, 256.000], ["M9", 262.940, 244.000], ["M9", 262.940, 250.000], ["M9", 262.940, 256.000], ["M9", 325.440, 44.000], ["M9", 325.440, 50.000], ["M9", 325.440, 56.000], ["M9", 319.190, 44.000], ["M9", 319.190, 50.000], ["M9", 319.190, 56.000], ["M9", 312.940, 44.000], ["M9", 312.940, 50.000], ["M9", 312.940, 56.000], ["M9", 325.440, 94.000], ["M9", 325.440, 100.000], ["M9", 325.440, 106.000], ["M9", 319.190, 94.000], ["M9", 319.190, 100.000], ["M9", 319.190, 106.000], ["M9", 312.940, 94.000], ["M9", 312.940, 100.000], ["M9", 312.940, 106.000], ["M9", 325.440, 144.000], ["M9", 325.440, 150.000], ["M9", 325.440, 156.000], ["M9", 319.190, 144.000], ["M9", 319.190, 150.000], ["M9", 319.190, 156.000], ["M9", 312.940, 144.000], ["M9", 312.940, 150.000], ["M9", 312.940, 156.000], ["M9", 325.440, 194.000], ["M9", 325.440, 200.000], ["M9", 325.440, 206.000], ["M9", 319.190, 194.000], ["M9", 319.190, 200.000], ["M9", 319.190, 206.000], ["M9", 312.940, 194.000], ["M9", 312.940, 200.000], ["M9", 312.940, 206.000], ["M9", 325.440, 244.000], ["M9", 325.440, 250.000], ["M9", 325.440, 256.000], ["M9", 319.190, 244.000], ["M9", 319.190, 250.000], ["M9", 319.190, 256.000], ["M9", 312.940, 244.000], ["M9", 312.940, 250.000], ["M9", 312.940, 256.000], ["M9", 375.440, 44.000], ["M9", 375.440, 50.000], ["M9", 375.440, 56.000], ["M9", 369.190, 44.000], ["M9", 369.190, 50.000], ["M9", 369.190, 56.000], ["M9", 362.940, 44.000], ["M9", 362.940, 50.000], ["M9", 362.940, 56.000], ["M9", 375.440, 94.000], ["M9", 375.440, 100.000], ["M9", 375.440, 106.000], ["M9", 369.190, 94.000], ["M9", 369.190, 100.000], ["M9", 369.190, 106.000], ["M9", 362.940, 94.000], ["M9", 362.940, 100.000], ["M9", 362.940, 106.000], ["M9", 375.440, 144.000], ["M9", 375.440, 150.000], ["M9", 375.440, 156.000], ["M9", 369.190, 144.000], ["M9", 369.190, 150.000], ["M9", 369.190, 156.000], ["M9", 362.940, 144.000], ["M9", 362.940, 150.000], ["M9", 362.940, 156.000], ["M9", 375.440, 194.000], ["M9", 375.440, 200.000], ["M9", 375.440, 206.000], ["M9", 369.190, 194.000], ["M9", 369.190, 200.000], ["M9", 369.190, 206.000], ["M9", 362.940, 194.000], ["M9", 362.940, 200.000], ["M9", 362.940, 206.000], ["M9", 375.440, 244.000], ["M9", 375.440, 250.000], ["M9", 375.440, 256.000], ["M9", 369.190, 244.000], ["M9", 369.190, 250.000], ["M9", 369.190, 256.000], ["M9", 362.940, 244.000], ["M9", 362.940, 250.000], ["M9", 362.940, 256.000], ["M9", 425.440, 44.000], ["M9", 425.440, 50.000], ["M9", 425.440, 56.000], ["M9", 419.190, 44.000], ["M9", 419.190, 50.000], ["M9", 419.190, 56.000], ["M9", 412.940, 44.000], ["M9", 412.940, 50.000], ["M9", 412.940, 56.000], ["M9", 425.440, 94.000], ["M9", 425.440, 100.000], ["M9", 425.440, 106.000], ["M9", 419.190, 94.000], ["M9", 419.190, 100.000], ["M9", 419.190, 106.000], ["M9", 412.940, 94.000], ["M9", 412.940, 100.000], ["M9", 412.940, 106.000], ["M9", 425.440, 144.000], ["M9", 425.440, 150.000], ["M9", 425.440, 156.000], ["M9", 419.190, 144.000], ["M9", 419.190, 150.000], ["M9", 419.190, 156.000], ["M9", 412.940, 144.000], ["M9", 412.940, 150.000], ["M9", 412.940, 156.000], ["M9", 425.440, 194.000], ["M9", 425.440, 200.000], ["M9", 425.440, 206.000], ["M9", 419.190, 194.000], ["M9", 419.190, 200.000], ["M9", 419.190, 206.000], ["M9", 412.940, 194.000], ["M9", 412.940, 200.000], ["M9", 412.940, 206.000], ["M9", 425.440, 244.000], ["M9", 425.440, 250.000], ["M9", 425.440, 256.000], ["M9", 419.190, 244.000], ["M9", 419.190, 250.000], ["M9", 419.190, 256.000], ["M9", 412.940, 244.000], ["M9", 412.940, 250.000], ["M9", 412.940, 256.000], ["M9", 475.440, 44.000], ["M9", 475.440, 50.000], ["M9", 475.440, 56.000], ["M9", 469.190, 44.000], ["M9", 469.190, 50.000], ["M9", 469.190, 56.000], ["M9", 462.940, 44.000], ["M9", 462.940, 50.000], ["M9", 462.940, 56.000], ["M9", 475.440, 94.000], ["M9", 475.440, 100.000], ["M9", 475.440, 106.000], ["M9", 469.190, 94.000], ["M9", 469.190, 100.000], ["M9", 469.190, 106.000], ["M9", 462.940, 94.000], ["M9", 462.940, 100.000], ["M9", 462.940, 106.000], ["M9", 475.440, 144.000], ["M9", 475.440, 150.000], ["M9", 475.440, 156.000], ["M9", 469.190, 144.000], ["M9", 469.190, 150.000], ["M9", 469.190, 156.000], ["M9", 462.940, 144.000], ["M9", 462.940, 150.000], ["M9", 462.940, 156.000], ["M9", 475.440, 194.000], ["M9", 475.440, 200.000], ["M9", 475.440, 206.000], ["M9", 469.190, 194.000], ["M9", 469.190, 200.000], ["M9", 469.190, 206.000], ["M9", 462.940, 194.000], ["M9", 462.940, 200.000], ["M9", 462.940, 206.000], ["M9", 475.440, 244.000], ["M9", 475.440, 250.000], ["M9", 475.440, 256.000], ["M9", 469.190, 244.000], ["M9", 469.190, 250.000], ["M9", 469.190, 256.000], ["M9", 462.940, 244.000], ["M9", 462.940, 250.000], ["M9", 462.940, 256.000], ["M9", 525.440, 44.000], ["M9", 525.440, 50.000], ["M9", 525.440, 56.000], ["M9", 519.190, 44.000], ["M9", 519.190, 50.000], ["M9", 519.190, 56.000], ["M9", 512.940, 44.000], ["M9", 512.940, 50.000], ["M9", 512.940, 56.000], ["M9", 525.440, 94.000], ["M9", 525.440, 100.000], ["M9", 525.440, 106.000], ["M9", 519.190, 94.000], ["M9", 519.190, 100.000], ["M9", 519.190, 106.000], ["M9", 512.940, 94.000], ["M9", 512.940, 100.000], ["M9", 512.940, 106.000], ["M9", 525.440, 144.000], ["M9", 525.440, 150.000], ["M9", 525.440, 156.000], ["M9", 519.190, 144.000], ["M9", 519.190, 150.000], ["M9", 519.190, 156.000], ["M9", 512.940, 144.000], ["M9", 512.940, 150.000], ["M9", 512.940, 156.000], ["M9", 525.440, 194.000], ["M9", 525.440, 200.000], ["M9", 525.440, 206.000], ["M9", 519.190, 194.000], ["M9", 519.190, 200.000], ["M9", 519.190, 206.000], ["M9", 512.940, 194.000], ["M9", 512.940, 200.000], ["M9", 512.940, 206.000]]
