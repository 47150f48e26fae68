# Written by flow/scu/bump_sources.py from the routed DEF of the top

[power]
sources.VDD = [["M9", 8.680, 8.880], ["M9", 8.680, 12.880], ["M9", 8.680, 16.880], ["M9", 8.680, 20.880], ["M9", 8.680, 52.080], ["M9", 8.680, 56.080], ["M9", 8.680, 60.080], ["M9", 8.680, 64.080], ["M9", 8.680, 95.280], ["M9", 8.680, 99.280], ["M9", 8.680, 103.280], ["M9", 8.680, 107.280], ["M9", 8.680, 138.480], ["M9", 8.680, 142.480], ["M9", 8.680, 146.480], ["M9", 8.680, 150.480], ["M9", 8.680, 181.680], ["M9", 8.680, 185.680], ["M9", 8.680, 189.680], ["M9", 8.680, 193.680], ["M9", 8.680, 224.880], ["M9", 8.680, 228.880], ["M9", 8.680, 232.880], ["M9", 8.680, 236.880], ["M9", 8.680, 268.080], ["M9", 8.680, 272.080], ["M9", 8.680, 276.080], ["M9", 8.680, 280.080], ["M9", 51.880, 8.880], ["M9", 51.880, 12.880], ["M9", 51.880, 16.880], ["M9", 51.880, 20.880], ["M9", 51.880, 52.080], ["M9", 51.880, 56.080], ["M9", 51.880, 60.080], ["M9", 51.880, 64.080], ["M9", 51.880, 95.280], ["M9", 51.880, 99.280], ["M9", 51.880, 103.280], ["M9", 51.880, 107.280], ["M9", 51.880, 138.480], ["M9", 51.880, 142.480], ["M9", 51.880, 146.480], ["M9", 51.880, 150.480], ["M9", 51.880, 181.680], ["M9", 51.880, 185.680], ["M9", 51.880, 189.680], ["M9", 51.880, 193.680], ["M9", 51.880, 224.880], ["M9", 51.880, 228.880], ["M9", 51.880, 232.880], ["M9", 51.880, 236.880], ["M9", 51.880, 268.080], ["M9", 51.880, 272.080], ["M9", 51.880, 276.080], ["M9", 51.880, 280.080], ["M9", 95.080, 8.880], ["M9", 95.080, 12.880], ["M9", 95.080, 16.880], ["M9", 95.080, 20.880], ["M9", 95.080, 52.080], ["M9", 95.080, 56.080], ["M9", 95.080, 60.080], ["M9", 95.080, 64.080], ["M9", 95.080, 95.280], ["M9", 95.080, 99.280], ["M9", 95.080, 103.280], ["M9", 95.080, 107.280], ["M9", 95.080, 138.480], ["M9", 95.080, 142.480], ["M9", 95.080, 146.480], ["M9", 95.080, 150.480], ["M9", 95.080, 181.680], ["M9", 95.080, 185.680], ["M9", 95.080, 189.680], ["M9", 95.080, 193.680], ["M9", 95.080, 224.880], ["M9", 95.080, 228.880], ["M9", 95.080, 232.880], ["M9", 95.080, 236.880], ["M9", 95.080, 268.080], ["M9", 95.080, 272.080], ["M9", 95.080, 276.080], ["M9", 95.080, 280.080], ["M9", 138.280, 8.880], ["M9", 138.280, 12.880], ["M9", 138.280, 16.880], ["M9", 138.280, 20.880], ["M9", 138.280, 52.080], ["M9", 138.280, 56.080], ["M9", 138.280, 60.080], ["M9", 138.280, 64.080], ["M9", 138.280, 95.280], ["M9", 138.280, 99.280], ["M9", 138.280, 103.280], ["M9", 138.280, 107.280], ["M9", 138.280, 138.480], ["M9", 138.280, 142.480], ["M9", 138.280, 146.480], ["M9", 138.280, 150.480], ["M9", 138.280, 181.680], ["M9", 138.280, 185.680], ["M9", 138.280, 189.680], ["M9", 138.280, 193.680], ["M9", 138.280, 224.880], ["M9", 138.280, 228.880], ["M9", 138.280, 232.880], ["M9", 138.280, 236.880], ["M9", 138.280, 268.080], ["M9", 138.280, 272.080], ["M9", 138.280, 276.080], ["M9", 138.280, 280.080], ["M9", 181.480, 8.880], ["M9", 181.480, 12.880], ["M9", 181.480, 16.880], ["M9", 181.480, 20.880], ["M9", 181.480, 52.080], ["M9", 181.480, 56.080], ["M9", 181.480, 60.080], ["M9", 181.480, 64.080], ["M9", 181.480, 95.280], ["M9", 181.480, 99.280], ["M9", 181.480, 103.280], ["M9", 181.480, 107.280], ["M9", 181.480, 138.480], ["M9", 181.480, 142.480], ["M9", 181.480, 146.480], ["M9", 181.480, 150.480], ["M9", 181.480, 181.680], ["M9", 181.480, 185.680], ["M9", 181.480, 189.680], ["M9", 181.480, 193.680], ["M9", 181.480, 224.880], ["M9", 181.480, 228.880], ["M9", 181.480, 232.880], ["M9", 181.480, 236.880], ["M9", 181.480, 268.080], ["M9", 181.480, 272.080], ["M9", 181.480, 276.080], ["M9", 181.480, 280.080], ["M9", 224.680, 8.880], ["M9", 224.680, 12.880], ["M9", 224.680, 16.880], ["M9", 224.680, 20.880], ["M9", 224.680, 52.080], ["M9", 224.680, 56.080], ["M9", 224.680, 60.080], ["M9", 224.680, 64.080], ["M9", 224.680, 95.280], ["M9", 224.680, 99.280], ["M9", 224.680, 103.280], ["M9", 224.680, 107.280], ["M9", 224.680, 138.480], ["M9", 224.680, 142.480], ["M9", 224.680, 146.480], ["M9", 224.680, 150.480], ["M9", 224.680, 181.680], ["M9", 224.680, 185.680], ["M9", 224.680, 189.680], ["M9", 224.680, 193.680], ["M9", 224.680, 224.880], ["M9", 224.680, 228.880], ["M9", 224.680, 232.880], ["M9", 224.680, 236.880], ["M9", 224.680, 268.080], ["M9", 224.680, 272.080], ["M9", 224.680, 276.080], ["M9", 224.680, 280.080], ["M9", 267.880, 8.880], ["M9", 267.880, 12.880], ["M9", 267.880, 16.880], ["M9", 267.880, 20.880], ["M9", 267.880, 52.080], ["M9", 267.880, 56.080], ["M9", 267.880, 60.080], ["M9", 267.880, 64.080], ["M9", 267.880, 95.280], ["M9", 267.880, 99.280], ["M9", 267.880, 103.280], ["M9", 267.880, 107.280], ["M9", 267.880, 138.480], ["M9", 267.880, 142.480], ["M9", 267.880, 146.480], ["M9", 267.880, 150.480], ["M9", 267.880, 181.680], ["M9", 267.880, 185.680], ["M9", 267.880, 189.680], ["M9", 267.880, 193.680], ["M9", 267.880, 224.880], ["M9", 267.880, 228.880], ["M9", 267.880, 232.880], ["M9", 267.880, 236.880], ["M9", 267.880, 268.080], ["M9", 267.880, 272.080], ["M9", 267.880, 276.080], ["M9", 267.880, 280.080]]
sources.VSS = [["M9", 27.680, 29.380], ["M9", 27.680, 33.380], ["M9", 27.680, 37.380], ["M9", 27.680, 41.380], ["M9", 27.680, 72.580], ["M9", 27.680, 76.580], ["M9", 27.680, 80.580], ["M9", 27.680, 84.580], ["M9", 27.680, 115.780], ["M9", 27.680, 119.780], ["M9", 27.680, 123.780], ["M9", 27.680, 127.780], ["M9", 27.680, 158.980], ["M9", 27.680, 162.980], ["M9", 27.680, 166.980], ["M9", 27.680, 170.980], ["M9", 27.680, 202.180], ["M9", 27.680, 206.180], ["M9", 27.680, 210.180], ["M9", 27.680, 214.180], ["M9", 27.680, 245.380], ["M9", 27.680, 249.380], ["M9", 27.680, 253.380], ["M9", 27.680, 257.380], ["M9", 70.880, 29.380], ["M9", 70.880, 33.380], ["M9", 70.880, 37.380], ["M9", 70.880, 41.380], ["M9", 70.880, 72.580], ["M9", 70.880, 76.580], ["M9", 70.880, 80.580], ["M9", 70.880, 84.580], ["M9", 70.880, 115.780], ["M9", 70.880, 119.780], ["M9", 70.880, 123.780], ["M9", 70.880, 127.780], ["M9", 70.880, 158.980], ["M9", 70.880, 162.980], ["M9", 70.880, 166.980], ["M9", 70.880, 170.980], ["M9", 70.880, 202.180], ["M9", 70.880, 206.180], ["M9", 70.880, 210.180], ["M9", 70.880, 214.180], ["M9", 70.880, 245.380], ["M9", 70.880, 249.380], ["M9", 70.880, 253.380], ["M9", 70.880, 257.380], ["M9", 114.080, 29.380], ["M9", 114.080, 33.380], ["M9", 114.080, 37.380], ["M9", 114.080, 41.380], ["M9", 114.080, 72.580], ["M9", 114.080, 76.580], ["M9", 114.080, 80.580], ["M9", 114.080, 84.580], ["M9", 114.080, 115.780], ["M9", 114.080, 119.780], ["M9", 114.080, 123.780], ["M9", 114.080, 127.780], ["M9", 114.080, 158.980], ["M9", 114.080, 162.980], ["M9", 114.080, 166.980], ["M9", 114.080, 170.980], ["M9", 114.080, 202.180], ["M9", 114.080, 206.180], ["M9", 114.080, 210.180], ["M9", 114.080, 214.180], ["M9", 114.080, 245.380], ["M9", 114.080, 249.380], ["M9", 114.080, 253.380], ["M9", 114.080, 257.380], ["M9", 157.280, 29.380], ["M9", 157.280, 33.380], ["M9", 157.280, 37.380], ["M9", 157.280, 41.380], ["M9", 157.280, 72.580], ["M9", 157.280, 76.580], ["M9", 157.280, 80.580], ["M9", 157.280, 84.580], ["M9", 157.280, 115.780], ["M9", 157.280, 119.780], ["M9", 157.280, 123.780], ["M9", 157.280, 127.780], ["M9", 157.280, 158.980], ["M9", 157.280, 162.980], ["M9", 157.280, 166.980], ["M9", 157.280, 170.980], ["M9", 157.280, 202.180], ["M9", 157.280, 206.180], ["M9", 157.280, 210.180], ["M9", 157.280, 214.180], ["M9", 157.280, 245.380], ["M9", 157.280, 249.380], ["M9", 157.280, 253.380], ["M9", 157.280, 257.380], ["M9", 200.480, 29.380], ["M9", 200.480, 33.380], ["M9", 200.480, 37.380], ["M9", 200.480, 41.380], ["M9", 200.480, 72.580], ["M9", 200.480, 76.580], ["M9", 200.480, 80.580], ["M9", 200.480, 84.580], ["M9", 200.480, 115.780], ["M9", 200.480, 119.780], ["M9", 200.480, 123.780], ["M9", 200.480, 127.780], ["M9", 200.480, 158.980], ["M9", 200.480, 162.980], ["M9", 200.480, 166.980], ["M9", 200.480, 170.980], ["M9", 200.480, 202.180], ["M9", 200.480, 206.180], ["M9", 200.480, 210.180], ["M9", 200.480, 214.180], ["M9", 200.480, 245.380], ["M9", 200.480, 249.380], ["M9", 200.480, 253.380], ["M9", 200.480, 257.380], ["M9", 243.680, 29.380], ["M9", 243.680, 33.380], ["M9", 243.680, 37.380], ["M9", 243.680, 41.380], ["M9", 243.680, 72.580], ["M9", 243.680, 76.580], ["M9", 243.680, 80.580], ["M9", 243.680, 84.580], ["M9", 243.680, 115.780], ["M9", 243.680, 119.780], ["M9", 243.680, 123.780], ["M9", 243.680, 127.780], ["M9", 243.680, 158.980], ["M9", 243.680, 162.980], ["M9", 243.680, 166.980], ["M9", 243.680, 170.980], ["M9", 243.680, 202.180], ["M9", 243.680, 206.180], ["M9", 243.680, 210.180], ["M9", 243.680, 214.180], ["M9", 243.680, 245.380], ["M9", 243.680, 249.380], ["M9", 243.680, 253.380], ["M9", 243.680, 257.380], ["M9", 286.880, 29.380], ["M9", 286.880, 33.380], ["M9", 286.880, 37.380], ["M9", 286.880, 41.380], ["M9", 286.880, 72.580], ["M9", 286.880, 76.580], ["M9", 286.880, 80.580], ["M9", 286.880, 84.580], ["M9", 286.880, 115.780], ["M9", 286.880, 119.780], ["M9", 286.880, 123.780], ["M9", 286.880, 127.780], ["M9", 286.880, 158.980], ["M9", 286.880, 162.980], ["M9", 286.880, 166.980], ["M9", 286.880, 170.980], ["M9", 286.880, 202.180], ["M9", 286.880, 206.180], ["M9", 286.880, 210.180], ["M9", 286.880, 214.180], ["M9", 286.880, 245.380], ["M9", 286.880, 249.380], ["M9", 286.880, 253.380], ["M9", 286.880, 257.380]]
