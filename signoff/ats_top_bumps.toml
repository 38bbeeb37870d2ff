# Bump feed points of the top, written by flow/ats_top/bumps.tcl at the floorplan
# (build/ats_top/power_sources.toml) and copied here unchanged.
[power]
sources.VDD = [["M9", 31.050, 19.000], ["M9", 31.050, 25.000], ["M9", 31.050, 31.000], ["M9", 24.800, 19.000], ["M9", 24.800, 25.000], ["M9", 24.800, 31.000], ["M9", 18.550, 19.000], ["M9", 18.550, 25.000], ["M9", 18.550, 31.000], ["M9", 31.050, 69.000], ["M9", 31.050, 75.000], ["M9", 31.050, 81.000], ["M9", 24.800, 69.000], ["M9", 24.800, 75.000], ["M9", 24.800, 81.000], ["M9", 18.550, 69.000], ["M9", 18.550, 75.000], ["M9", 18.550, 81.000], ["M9", 31.050, 119.000], ["M9", 31.050, 125.000], ["M9", 31.050, 131.000], ["M9", 24.800, 119.000], ["M9", 24.800, 125.000], ["M9", 24.800, 131.000], ["M9", 18.550, 119.000], ["M9", 18.550, 125.000], ["M9", 18.550, 131.000], ["M9", 31.050, 169.000], ["M9", 31.050, 175.000], ["M9", 31.050, 181.000], ["M9", 24.800, 169.000], ["M9", 24.800, 175.000], ["M9", 24.800, 181.000], ["M9", 18.550, 169.000], ["M9", 18.550, 175.000], ["M9", 18.550, 181.000], ["M9", 31.050, 219.000], ["M9", 31.050, 225.000], ["M9", 31.050, 231.000], ["M9", 24.800, 219.000], ["M9", 24.800, 225.000], ["M9", 24.800, 231.000], ["M9", 18.550, 219.000], ["M9", 18.550, 225.000], ["M9", 18.550, 231.000], ["M9", 81.050, 19.000], ["M9", 81.050, 25.000], ["M9", 81.050, 31.000], ["M9", 74.800, 19.000], ["M9", 74.800, 25.000], ["M9", 74.800, 31.000], ["M9", 68.550, 19.000], ["M9", 68.550, 25.000], ["M9", 68.550, 31.000], ["M9", 81.050, 69.000], ["M9", 81.050, 75.000], ["M9", 81.050, 81.000], ["M9", 74.800, 69.000], ["M9", 74.800, 75.000], ["M9", 74.800, 81.000], ["M9", 68.550, 69.000], ["M9", 68.550, 75.000], ["M9", 68.550, 81.000], ["M9", 81.050, 119.000], ["M9", 81.050, 125.000], ["M9", 81.050, 131.000], ["M9", 74.800, 119.000], ["M9", 74.800, 125.000], ["M9", 74.800, 131.000], ["M9", 68.550, 119.000], ["M9", 68.550, 125.000], ["M9", 68.550, 131.000], ["M9", 81.050, 169.000], ["M9", 81.050, 175.000], ["M9", 81.050, 181.000], ["M9", 74.800, 169.000], ["M9", 74.800, 175.000], ["M9", 74.800, 181.000], ["M9", 68.550, 169.000], ["M9", 68.550, 175.000], ["M9", 68.550, 181.000], ["M9", 81.050, 219.000], ["M9", 81.050, 225.000], ["M9", 81.050, 231.000], ["M9", 74.800, 219.000], ["M9", 74.800, 225.000], ["M9", 74.800, 231.000], ["M9", 68.550, 219.000], ["M9", 68.550, 225.000], ["M9", 68.550, 231.000], ["M9", 131.050, 19.000], ["M9", 131.050, 25.000], ["M9", 131.050, 31.000], ["M9", 124.800, 19.000], ["M9", 124.800, 25.000], ["M9", 124.800, 31.000], ["M9", 118.550, 19.000], ["M9", 118.550, 25.000], ["M9", 118.550, 31.000], ["M9", 131.050, 69.000], ["M9", 131.050, 75.000], ["M9", 131.050, 81.000], ["M9", 124.800, 69.000], ["M9", 124.800, 75.000], ["M9", 124.800, 81.000], ["M9", 118.550, 69.000], ["M9", 118.550, 75.000], ["M9", 118.550, 81.000], ["M9", 131.050, 119.000], ["M9", 131.050, 125.000], ["M9", 131.050, 131.000], ["M9", 124.800, 119.000], ["M9", 124.800, 125.000], ["M9", 124.800, 131.000], ["M9", 118.550, 119.000], ["M9", 118.550, 125.000], ["M9", 118.550, 131.000], ["M9", 131.050, 169.000], ["M9", 131.050, 175.000], ["M9", 131.050, 181.000], ["M9", 124.800, 169.000], ["M9", 124.800, 175.000], ["M9", 124.800, 181.000], ["M9", 118.550, 169.000], ["M9", 118.550, 175.000], ["M9", 118.550, 181.000], ["M9", 131.050, 219.000], ["M9", 131.050, 225.000], ["M9", 131.050, 231.000], ["M9", 124.800, 219.000], ["M9", 124.800, 225.000], ["M9", 124.800, 231.000], ["M9", 118.550, 219.000], ["M9", 118.550, 225.000], ["M9", 118.550, 231.000], ["M9", 181.050, 19.000], ["M9", 181.050, 25.000], ["M9", 181.050, 31.000], ["M9", 174.800, 19.000], ["M9", 174.800, 25.000], ["M9", 174.800, 31.000], ["M9", 168.550, 19.000], ["M9", 168.550, 25.000], ["M9", 168.550, 31.000], ["M9", 181.050, 69.000], ["M9", 181.050, 75.000], ["M9", 181.050, 81.000], ["M9", 174.800, 69.000], ["M9", 174.800, 75.000], ["M9", 174.800, 81.000], ["M9", 168.550, 69.000], ["M9", 168.550, 75.000], ["M9", 168.550, 81.000], ["M9", 181.050, 119.000], ["M9", 181.050, 125.000], ["M9", 181.050, 131.000], ["M9", 174.800, 119.000], ["M9", 174.800, 125.000], ["M9", 174.800, 131.000], ["M9", 168.550, 119.000], ["M9", 168.550, 125.000], ["M9", 168.550, 131.000], ["M9", 181.050, 169.000], ["M9", 181.050, 175.000], ["M9", 181.050, 181.000], ["M9", 174.800, 169.000], ["M9", 174.800, 175.000], ["M9", 174.800, 181.000], ["M9", 168.550, 169.000], ["M9", 168.550, 175.000], ["M9", 168.550, 181.000], ["M9", 181.050, 219.000], ["M9", 181.050, 225.000], ["M9", 181.050, 231.000], ["M9", 174.800, 219.000], ["M9", 174.800, 225.000], ["M9", 174.800, 231.000], ["M9", 168.550, 219.000], ["M9", 168.550, 225.000], ["M9", 168.550, 231.000], ["M9", 231.050, 19.000], ["M9", 231.050, 25.000], ["M9", 231.050, 31.000], ["M9", 224.800, 19.000], ["M9", 224.800, 25.000], ["M9", 224.800, 31.000], ["M9", 218.550, 19.000], ["M9", 218.550, 25.000], ["M9", 218.550, 31.000], ["M9", 231.050, 69.000], ["M9", 231.050, 75.000], ["M9", 231.050, 81.000], ["M9", 224.800, 69.000], ["M9", 224.800, 75.000], ["M9", 224.800, 81.000], ["M9", 218.550, 69.000], ["M9", 218.550, 75.000], ["M9", 218.550, 81.000], ["M9", 231.050, 119.000], ["M9", 231.050, 125.000], ["M9", 231.050, 131.000], ["M9", 224.800, 119.000], ["M9", 224.800, 125.000], ["M9", 224.800, 131.000], ["M9", 218.550, 119.000], ["M9", 218.550, 125.000], ["M9", 218.550, 131.000], ["M9", 231.050, 169.000], ["M9", 231.050, 175.000], ["M9", 231.050, 181.000], ["M9", 224.800, 169.000], ["M9", 224.800, 175.000], ["M9", 224.800, 181.000], ["M9", 218.550, 169.000], ["M9", 218.550, 175.000], ["M9", 218.550, 181.000], ["M9", 231.050, 219.000], ["M9", 231.050, 225.000], ["M9", 231.050, 231.000], ["M9", 224.800, 219.000], ["M9", 224.800, 225.000], ["M9", 224.800, 231.000], ["M9", 218.550, 219.000], ["M9", 218.550, 225.000], ["M9", 218.550, 231.000], ["M9", 281.050, 19.000], ["M9", 281.050, 25.000], ["M9", 281.050, 31.000], ["M9", 274.800, 19.000], ["M9", 274.800, 25.000], ["M9", 274.800, 31.000], ["M9", 268.550, 19.000], ["M9", 268.550, 25.000], ["M9", 268.550, 31.000], ["M9", 281.050, 69.000], ["M9", 281.050, 75.000], ["M9", 281.050, 81.000], ["M9", 274.800, 69.000], ["M9", 274.800, 75.000], ["M9", 274.800, 81.000], ["M9", 268.550, 69.000], ["M9", 268.550, 75.000], ["M9", 268.550, 81.000], ["M9", 281.050, 119.000], ["M9", 281.050, 125.000], ["M9", 281.050, 131.000], ["M9", 274.800, 119.000], ["M9", 274.800, 125.000], ["M9", 274.800, 131.000], ["M9", 268.550, 119.000], ["M9", 268.550, 125.000], ["M9", 268.550, 131.000], ["M9", 281.050, 169.000], ["M9", 281.050, 175.000], ["M9", 281.050, 181.000], ["M9", 274.800, 169.000], ["M9", 274.800, 175.000], ["M9", 274.800, 181.000], ["M9", 268.550, 169.000], ["M9", 268.550, 175.000], ["M9", 268.550, 181.000], ["M9", 281.050, 219.000], ["M9", 281.050, 225.000], ["M9", 281.050, 231.000], ["M9", 274.800, 219.000], ["M9", 274.800, 225.000], ["M9", 274.800, 231.000], ["M9", 268.550, 219.000], ["M9", 268.550, 225.000], ["M9", 268.550, 231.000], ["M9", 331.050, 19.000], ["M9", 331.050, 25.000], ["M9", 331.050, 31.000], ["M9", 324.800, 19.000], ["M9", 324.800, 25.000], ["M9", 324.800, 31.000], ["M9", 318.550, 19.000], ["M9", 318.550, 25.000], ["M9", 318.550, 31.000], ["M9", 331.050, 69.000], ["M9", 331.050, 75.000], ["M9", 331.050, 81.000], ["M9", 324.800, 69.000], ["M9", 324.800, 75.000], ["M9", 324.800, 81.000], ["M9", 318.550, 69.000], ["M9", 318.550, 75.000], ["M9", 318.550, 81.000], ["M9", 331.050, 119.000], ["M9", 331.050, 125.000], ["M9", 331.050, 131.000], ["M9", 324.800, 119.000], ["M9", 324.800, 125.000], ["M9", 324.800, 131.000], ["M9", 318.550, 119.000], ["M9", 318.550, 125.000], ["M9", 318.550, 131.000], ["M9", 331.050, 169.000], ["M9", 331.050, 175.000], ["M9", 331.050, 181.000], ["M9", 324.800, 169.000], ["M9", 324.800, 175.000], ["M9", 324.800, 181.000], ["M9", 318.550, 169.000], ["M9", 318.550, 175.000], ["M9", 318.550, 181.000], ["M9", 331.050, 219.000], ["M9", 331.050, 225.000], ["M9", 331.050, 231.000], ["M9", 324.800, 219.000], ["M9", 324.800, 225.000], ["M9", 324.800, 231.000], ["M9", 318.550, 219.000], ["M9", 318.550, 225.000], ["M9", 318.550, 231.000], ["M9", 381.050, 19.000], ["M9", 381.050, 25.000], ["M9", 381.050, 31.000], ["M9", 374.800, 19.000], ["M9", 374.800, 25.000], ["M9", 374.800, 31.000], ["M9", 368.550, 19.000], ["M9", 368.550, 25.000], ["M9", 368.550, 31.000], ["M9", 381.050, 69.000], ["M9", 381.050, 75.000], ["M9", 381.050, 81.000], ["M9", 374.800, 69.000], ["M9", 374.800, 75.000], ["M9", 374.800, 81.000], ["M9", 368.550, 69.000], ["M9", 368.550, 75.000], ["M9", 368.550, 81.000], ["M9", 381.050, 119.000], ["M9", 381.050, 125.000], ["M9", 381.050, 131.000], ["M9", 374.800, 119.000], ["M9", 374.800, 125.000], ["M9", 374.800, 131.000], ["M9", 368.550, 119.000], ["M9", 368.550, 125.000], ["M9", 368.550, 131.000], ["M9", 381.050, 169.000], ["M9", 381.050, 175.000], ["M9", 381.050, 181.000], ["M9", 374.800, 169.000], ["M9", 374.800, 175.000], ["M9", 374.800, 181.000], ["M9", 368.550, 169.000], ["M9", 368.550, 175.000], ["M9", 368.550, 181.000], ["M9", 381.050, 219.000], ["M9", 381.050, 225.000], ["M9", 381.050, 231.000], ["M9", 374.800, 219.000], ["M9", 374.800, 225.000], ["M9", 374.800, 231.000], ["M9", 368.550, 219.000], ["M9", 368.550, 225.000], ["M9", 368.550, 231.000], ["M9", 431.050, 19.000], ["M9", 431.050, 25.000], ["M9", 431.050, 31.000], ["M9", 424.800, 19.000], ["M9", 424.800, 25.000], ["M9", 424.800, 31.000], ["M9", 418.550, 19.000], ["M9", 418.550, 25.000], ["M9", 418.550, 31.000], ["M9", 431.050, 69.000], ["M9", 431.050, 75.000], ["M9", 431.050, 81.000], ["M9", 424.800, 69.000], ["M9", 424.800, 75.000], ["M9", 424.800, 81.000], ["M9", 418.550, 69.000], ["M9", 418.550, 75.000], ["M9", 418.550, 81.000], ["M9", 431.050, 119.000], ["M9", 431.050, 125.000], ["M9", 431.050, 131.000], ["M9", 424.800, 119.000], ["M9", 424.800, 125.000], ["M9", 424.800, 131.000], ["M9", 418.550, 119.000], ["M9", 418.550, 125.000], ["M9", 418.550, 131.000], ["M9", 431.050, 169.000], ["M9", 431.050, 175.000], ["M9", 431.050, 181.000], ["M9", 424.800, 169.000], ["M9", 424.800, 175.000], ["M9", 424.800, 181.000], ["M9", 418.550, 169.000], ["M9", 418.550, 175.000], ["M9", 418.550, 181.000], ["M9", 431.050, 219.000], ["M9", 431.050, 225.000], ["M9", 431.050, 231.000], ["M9", 424.800, 219.000], ["M9", 424.800, 225.000], ["M9", 424.800, 231.000], ["M9", 418.550, 219.000], ["M9", 418.550, 225.000], ["M9", 418.550, 231.000], ["M9", 481.050, 19.000], ["M9", 481.050, 25.000], ["M9", 481.050, 31.000], ["M9", 474.800, 19.000], ["M9", 474.800, 25.000], ["M9", 474.800, 31.000], ["M9", 468.550, 19.000], ["M9", 468.550, 25.000], ["M9", 468.550, 31.000], ["M9", 481.050, 69.000], ["M9", 481.050, 75.000], ["M9", 481.050, 81.000], ["M9", 474.800, 69.000], ["M9", 474.800, 75.000], ["M9", 474.800, 81.000], ["M9", 468.550, 69.000], ["M9", 468.550, 75.000], ["M9", 468.550, 81.000], ["M9", 481.050, 119.000], ["M9", 481.050, 125.000], ["M9", 481.050, 131.000], ["M9", 474.800, 119.000], ["M9", 474.800, 125.000], ["M9", 474.800, 131.000], ["M9", 468.550, 119.000], ["M9", 468.550, 125.000], ["M9", 468.550, 131.000], ["M9", 481.050, 169.000], ["M9", 481.050, 175.000], ["M9", 481.050, 181.000], ["M9", 474.800, 169.000], ["M9", 474.800, 175.000], ["M9", 474.800, 181.000], ["M9", 468.550, 169.000], ["M9", 468.550, 175.000], ["M9", 468.550, 181.000], ["M9", 481.050, 219.000], ["M9", 481.050, 225.000], ["M9", 481.050, 231.000], ["M9", 474.800, 219.000], ["M9", 474.800, 225.000], ["M9", 474.800, 231.000], ["M9", 468.550, 219.000], ["M9", 468.550, 225.000], ["M9", 468.550, 231.000], ["M9", 531.050, 19.000], ["M9", 531.050, 25.000], ["M9", 531.050, 31.000], ["M9", 524.800, 19.000], ["M9", 524.800, 25.000], ["M9", 524.800, 31.000], ["M9", 518.550, 19.000], ["M9", 518.550, 25.000], ["M9", 518.550, 31.000], ["M9", 531.050, 69.000], ["M9", 531.050, 75.000], ["M9", 531.050, 81.000], ["M9", 524.800, 69.000], ["M9", 524.800, 75.000], ["M9", 524.800, 81.000], ["M9", 518.550, 69.000], ["M9", 518.550, 75.000], ["M9", 518.550, 81.000], ["M9", 531.050, 119.000], ["M9", 531.050, 125.000], ["M9", 531.050, 131.000], ["M9", 524.800, 119.000], ["M9", 524.800, 125.000], ["M9", 524.800, 131.000], ["M9", 518.550, 119.000], ["M9", 518.550, 125.000], ["M9", 518.550, 131.000], ["M9", 531.050, 169.000], ["M9", 531.050, 175.000], ["M9", 531.050, 181.000], ["M9", 524.800, 169.000], ["M9", 524.800, 175.000], ["M9", 524.800, 181.000], ["M9", 518.550, 169.000], ["M9", 518.550, 175.000], ["M9", 518.550, 181.000], ["M9", 531.050, 219.000], ["M9", 531.050, 225.000], ["M9", 531.050, 231.000], ["M9", 524.800, 219.000], ["M9", 524.800, 225.000], ["M9", 524.800, 231.000], ["M9", 518.550, 219.000], ["M9", 518.550, 225.000], ["M9", 518.550, 231.000]]
sources.VSS = [["M9", 27.925, 44.000], ["M9", 27.925, 50.000], ["M9", 27.925, 56.000], ["M9", 21.675, 44.000], ["M9", 21.675, 50.000], ["M9", 21.675, 56.000], ["M9", 27.925, 94.000], ["M9", 27.925, 100.000], ["M9", 27.925, 106.000], ["M9", 21.675, 94.000], ["M9", 21.675, 100.000], ["M9", 21.675, 106.000], ["M9", 27.925, 144.000], ["M9", 27.925, 150.000], ["M9", 27.925, 156.000], ["M9", 21.675, 144.000], ["M9", 21.675, 150.000], ["M9", 21.675, 156.000], ["M9", 27.925, 194.000], ["M9", 27.925, 200.000], ["M9", 27.925, 206.000], ["M9", 21.675, 194.000], ["M9", 21.675, 200.000], ["M9", 21.675, 206.000], ["M9", 27.925, 244.000], ["M9", 27.925, 250.000], ["M9", 27.925, 256.000], ["M9", 21.675, 244.000], ["M9", 21.675, 250.000], ["M9", 21.675, 256.000], ["M9", 77.925, 44.000], ["M9", 77.925, 50.000], ["M9", 77.925, 56.000], ["M9", 71.675, 44.000], ["M9", 71.675, 50.000], ["M9", 71.675, 56.000], ["M9", 77.925, 94.000], ["M9", 77.925, 100.000], ["M9", 77.925, 106.000], ["M9", 71.675, 94.000], ["M9", 71.675, 100.000], ["M9", 71.675, 106.000], ["M9", 77.925, 144.000], ["M9", 77.925, 150.000], ["M9", 77.925, 156.000], ["M9", 71.675, 144.000], ["M9", 71.675, 150.000], ["M9", 71.675, 156.000], ["M9", 77.925, 194.000], ["M9", 77.925, 200.000], ["M9", 77.925, 206.000], ["M9", 71.675, 194.000], ["M9", 71.675, 200.000], ["M9", 71.675, 206.000], ["M9", 77.925, 244.000], ["M9", 77.925, 250.000], ["M9", 77.925, 256.000], ["M9", 71.675, 244.000], ["M9", 71.675, 250.000], ["M9", 71.675, 256.000], ["M9", 127.925, 44.000], ["M9", 127.925, 50.000], ["M9", 127.925, 56.000], ["M9", 121.675, 44.000], ["M9", 121.675, 50.000], ["M9", 121.675, 56.000], ["M9", 127.925, 94.000], ["M9", 127.925, 100.000], ["M9", 127.925, 106.000], ["M9", 121.675, 94.000], ["M9", 121.675, 100.000], ["M9", 121.675, 106.000], ["M9", 127.925, 144.000], ["M9", 127.925, 150.000], ["M9", 127.925, 156.000], ["M9", 121.675, 144.000], ["M9", 121.675, 150.000], ["M9", 121.675, 156.000], ["M9", 127.925, 194.000], ["M9", 127.925, 200.000], ["M9", 127.925, 206.000], ["M9", 121.675, 194.000], ["M9", 121.675, 200.000], ["M9", 121.675, 206.000], ["M9", 127.925, 244.000], ["M9", 127.925, 250.000], ["M9", 127.925, 256.000], ["M9", 121.675, 244.000], ["M9", 121.675, 250.000], ["M9", 121.675, 256.000], ["M9", 177.925, 44.000], ["M9", 177.925, 50.000], ["M9", 177.925, 56.000], ["M9", 171.675, 44.000], ["M9", 171.675, 50.000], ["M9", 171.675, 56.000], ["M9", 177.925, 94.000], ["M9", 177.925, 100.000], ["M9", 177.925, 106.000], ["M9", 171.675, 94.000], ["M9", 171.675, 100.000], ["M9", 171.675, 106.000], ["M9", 177.925, 144.000], ["M9", 177.925, 150.000], ["M9", 177.925, 156.000], ["M9", 171.675, 144.000], ["M9", 171.675, 150.000], ["M9", 171.675, 156.000], ["M9", 177.925, 194.000], ["M9", 177.925, 200.000], ["M9", 177.925, 206.000], ["M9", 171.675, 194.000], ["M9", 171.675, 200.000], ["M9", 171.675, 206.000], ["M9", 177.925, 244.000], ["M9", 177.925, 250.000], ["M9", 177.925, 256.000], ["M9", 171.675, 244.000], ["M9", 171.675, 250.000], ["M9", 171.675, 256.000], ["M9", 227.925, 44.000], ["M9", 227.925, 50.000], ["M9", 227.925, 56.000], ["M9", 221.675, 44.000], ["M9", 221.675, 50.000], ["M9", 221.675, 56.000], ["M9", 227.925, 94.000], ["M9", 227.925, 100.000], ["M9", 227.925, 106.000], ["M9", 221.675, 94.000], ["M9", 221.675, 100.000], ["M9", 221.675, 106.000], ["M9", 227.925, 144.000], ["M9", 227.925, 150.000], ["M9", 227.925, 156.000], ["M9", 221.675, 144.000], ["M9", 221.675, 150.000], ["M9", 221.675, 156.000], ["M9", 227.925, 194.000], ["M9", 227.925, 200.000], ["M9", 227.925, 206.000], ["M9", 221.675, 194.000], ["M9", 221.675, 200.000], ["M9", 221.675, 206.000], ["M9", 227.925, 244.000], ["M9", 227.925, 250.000], ["M9", 227.925, 256.000], ["M9", 221.675, 244.000], ["M9", 221.675, 250.000], ["M9", 221.675, 256.000], ["M9", 277.925, 44.000], ["M9", 277.925, 50.000], ["M9", 277.925, 56.000], ["M9", 271.675, 44.000], ["M9", 271.675, 50.000], ["M9", 271.675, 56.000], ["M9", 277.925, 94.000], ["M9", 277.925, 100.000], ["M9", 277.925, 106.000], ["M9", 271.675, 94.000], ["M9", 271.675, 100.000], ["M9", 271.675, 106.000], ["M9", 277.925, 144.000], ["M9", 277.925, 150.000], ["M9", 277.925, 156.000], ["M9", 271.675, 144.000], ["M9", 271.675, 150.000], ["M9", 271.675, 156.000], ["M9", 277.925, 194.000], ["M9", 277.925, 200.000], ["M9", 277.925, 206.000], ["M9", 271.675, 194.000], ["M9", 271.675, 200.000], ["M9", 271.675, 206.000], ["M9", 277.925, 244.000], ["M9", 277.925, 250.000], ["M9", 277.925, 256.000], ["M9", 271.675, 244.000], ["M9", 271.675, 250.000], ["M9", 271.675, 256.000], ["M9", 327.925, 44.000], ["M9", 327.925, 50.000], ["M9", 327.925, 56.000], ["M9", 321.675, 44.000], ["M9", 321.675, 50.000], ["M9", 321.675, 56.000], ["M9", 327.925, 94.000], ["M9", 327.925, 100.000], ["M9", 327.925, 106.000], ["M9", 321.675, 94.000], ["M9", 321.675, 100.000], ["M9", 321.675, 106.000], ["M9", 327.925, 144.000], ["M9", 327.925, 150.000], ["M9", 327.925, 156.000], ["M9", 321.675, 144.000], ["M9", 321.675, 150.000], ["M9", 321.675, 156.000], ["M9", 327.925, 194.000], ["M9", 327.925, 200.000], ["M9", 327.925, 206.000], ["M9", 321.675, 194.000], ["M9", 321.675, 200.000], ["M9", 321.675, 206.000], ["M9", 327.925, 244.000], ["M9", 327.925, 250.000], ["M9", 327.925, 256.000], ["M9", 321.675, 244.000], ["M9", 321.675, 250.000], ["M9", 321.675, 256.000], ["M9", 377.925, 44.000], ["M9", 377.925, 50.000], ["M9", 377.925, 56.000], ["M9", 371.675, 44.000], ["M9", 371.675, 50.000], ["M9", 371.675, 56.000], ["M9", 377.925, 94.000], ["M9", 377.925, 100.000], ["M9", 377.925, 106.000], ["M9", 371.675, 94.000], ["M9", 371.675, 100.000], ["M9", 371.675, 106.000], ["M9", 377.925, 144.000], ["M9", 377.925, 150.000], ["M9", 377.925, 156.000], ["M9", 371.675, 144.000], ["M9", 371.675, 150.000], ["M9", 371.675, 156.000], ["M9", 377.925, 194.000], ["M9", 377.925, 200.000], ["M9", 377.925, 206.000], ["M9", 371.675, 194.000], ["M9", 371.675, 200.000], ["M9", 371.675, 206.000], ["M9", 377.925, 244.000], ["M9", 377.925, 250.000], ["M9", 377.925, 256.000], ["M9", 371.675, 244.000], ["M9", 371.675, 250.000], ["M9", 371.675, 256.000], ["M9", 427.925, 44.000], ["M9", 427.925, 50.000], ["M9", 427.925, 56.000], ["M9", 421.675, 44.000], ["M9", 421.675, 50.000], ["M9", 421.675, 56.000], ["M9", 427.925, 94.000], ["M9", 427.925, 100.000], ["M9", 427.925, 106.000], ["M9", 421.675, 94.000], ["M9", 421.675, 100.000], ["M9", 421.675, 106.000], ["M9", 427.925, 144.000], ["M9", 427.925, 150.000], ["M9", 427.925, 156.000], ["M9", 421.675, 144.000], ["M9", 421.675, 150.000], ["M9", 421.675, 156.000], ["M9", 427.925, 194.000], ["M9", 427.925, 200.000], ["M9", 427.925, 206.000], ["M9", 421.675, 194.000], ["M9", 421.675, 200.000], ["M9", 421.675, 206.000], ["M9", 427.925, 244.000], ["M9", 427.925, 250.000], ["M9", 427.925, 256.000], ["M9", 421.675, 244.000], ["M9", 421.675, 250.000], ["M9", 421.675, 256.000], ["M9", 477.925, 44.000], ["M9", 477.925, 50.000], ["M9", 477.925, 56.000], ["M9", 471.675, 44.000], ["M9", 471.675, 50.000], ["M9", 471.675, 56.000], ["M9", 477.925, 94.000], ["M9", 477.925, 100.000], ["M9", 477.925, 106.000], ["M9", 471.675, 94.000], ["M9", 471.675, 100.000], ["M9", 471.675, 106.000], ["M9", 477.925, 144.000], ["M9", 477.925, 150.000], ["M9", 477.925, 156.000], ["M9", 471.675, 144.000], ["M9", 471.675, 150.000], ["M9", 471.675, 156.000], ["M9", 477.925, 194.000], ["M9", 477.925, 200.000], ["M9", 477.925, 206.000], ["M9", 471.675, 194.000], ["M9", 471.675, 200.000], ["M9", 471.675, 206.000], ["M9", 477.925, 244.000], ["M9", 477.925, 250.000], ["M9", 477.925, 256.000], ["M9", 471.675, 244.000], ["M9", 471.675, 250.000], ["M9", 471.675, 256.000], ["M9", 527.925, 44.000], ["M9", 527.925, 50.000], ["M9", 527.925, 56.000], ["M9", 521.675, 44.000], ["M9", 521.675, 50.000], ["M9", 521.675, 56.000], ["M9", 527.925, 94.000], ["M9", 527.925, 100.000], ["M9", 527.925, 106.000], ["M9", 521.675, 94.000], ["M9", 521.675, 100.000], ["M9", 521.675, 106.000], ["M9", 527.925, 144.000], ["M9", 527.925, 150.000], ["M9", 527.925, 156.000], ["M9", 521.675, 144.000], ["M9", 521.675, 150.000], ["M9", 521.675, 156.000], ["M9", 527.925, 194.000], ["M9", 527.925, 200.000], ["M9", 527.925, 206.000], ["M9", 521.675, 194.000], ["M9", 521.675, 200.000], ["M9", 521.675, 206.000]]
