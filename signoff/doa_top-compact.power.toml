# Feed points of the bump map, written by flow/bumps/bump_map.py
[power.sources]
VDD = [["M9", 75.736, 134.010], ["M9", 75.736, 135.610], ["M9", 75.736, 137.210], ["M9", 75.736, 138.810], ["M9", 75.736, 140.410], ["M9", 75.736, 142.010], ["M9", 75.736, 143.610], ["M9", 75.736, 145.210], ["M9", 75.736, 146.810], ["M9", 75.736, 148.410], ["M9", 70.336, 134.010], ["M9", 70.336, 135.610], ["M9", 70.336, 137.210], ["M9", 70.336, 138.810], ["M9", 70.336, 140.410], ["M9", 70.336, 142.010], ["M9", 70.336, 143.610], ["M9", 70.336, 145.210], ["M9", 70.336, 146.810], ["M9", 70.336, 148.410], ["M9", 178.336, 134.010], ["M9", 178.336, 135.610], ["M9", 178.336, 137.210], ["M9", 178.336, 138.810], ["M9", 178.336, 140.410], ["M9", 178.336, 142.010], ["M9", 178.336, 143.610], ["M9", 178.336, 145.210], ["M9", 178.336, 146.810], ["M9", 178.336, 148.410], ["M9", 172.936, 134.010], ["M9", 172.936, 135.610], ["M9", 172.936, 137.210], ["M9", 172.936, 138.810], ["M9", 172.936, 140.410], ["M9", 172.936, 142.010], ["M9", 172.936, 143.610], ["M9", 172.936, 145.210], ["M9", 172.936, 146.810], ["M9", 172.936, 148.410], ["M9", 167.536, 134.010], ["M9", 167.536, 135.610], ["M9", 167.536, 137.210], ["M9", 167.536, 138.810], ["M9", 167.536, 140.410], ["M9", 167.536, 142.010], ["M9", 167.536, 143.610], ["M9", 167.536, 145.210], ["M9", 167.536, 146.810], ["M9", 167.536, 148.410], ["M9", 275.536, 134.010], ["M9", 275.536, 135.610], ["M9", 275.536, 137.210], ["M9", 275.536, 138.810], ["M9", 275.536, 140.410], ["M9", 275.536, 142.010], ["M9", 275.536, 143.610], ["M9", 275.536, 145.210], ["M9", 275.536, 146.810], ["M9", 275.536, 148.410], ["M9", 270.136, 134.010], ["M9", 270.136, 135.610], ["M9", 270.136, 137.210], ["M9", 270.136, 138.810], ["M9", 270.136, 140.410], ["M9", 270.136, 142.010], ["M9", 270.136, 143.610], ["M9", 270.136, 145.210], ["M9", 270.136, 146.810], ["M9", 270.136, 148.410], ["M9", 378.136, 134.010], ["M9", 378.136, 135.610], ["M9", 378.136, 137.210], ["M9", 378.136, 138.810], ["M9", 378.136, 140.410], ["M9", 378.136, 142.010], ["M9", 378.136, 143.610], ["M9", 378.136, 145.210], ["M9", 378.136, 146.810], ["M9", 378.136, 148.410], ["M9", 372.736, 134.010], ["M9", 372.736, 135.610], ["M9", 372.736, 137.210], ["M9", 372.736, 138.810], ["M9", 372.736, 140.410], ["M9", 372.736, 142.010], ["M9", 372.736, 143.610], ["M9", 372.736, 145.210], ["M9", 372.736, 146.810], ["M9", 372.736, 148.410], ["M9", 367.336, 134.010], ["M9", 367.336, 135.610], ["M9", 367.336, 137.210], ["M9", 367.336, 138.810], ["M9", 367.336, 140.410], ["M9", 367.336, 142.010], ["M9", 367.336, 143.610], ["M9", 367.336, 145.210], ["M9", 367.336, 146.810], ["M9", 367.336, 148.410], ["M9", 475.336, 134.010], ["M9", 475.336, 135.610], ["M9", 475.336, 137.210], ["M9", 475.336, 138.810], ["M9", 475.336, 140.410], ["M9", 475.336, 142.010], ["M9", 475.336, 143.610], ["M9", 475.336, 145.210], ["M9", 475.336, 146.810], ["M9", 475.336, 148.410], ["M9", 469.936, 134.010], ["M9", 469.936, 135.610], ["M9", 469.936, 137.210], ["M9", 469.936, 138.810], ["M9", 469.936, 140.410], ["M9", 469.936, 142.010], ["M9", 469.936, 143.610], ["M9", 469.936, 145.210], ["M9", 469.936, 146.810], ["M9", 469.936, 148.410], ["M9", 577.936, 134.010], ["M9", 577.936, 135.610], ["M9", 577.936, 137.210], ["M9", 577.936, 138.810], ["M9", 577.936, 140.410], ["M9", 577.936, 142.010], ["M9", 577.936, 143.610], ["M9", 577.936, 145.210], ["M9", 577.936, 146.810], ["M9", 577.936, 148.410], ["M9", 572.536, 134.010], ["M9", 572.536, 135.610], ["M9", 572.536, 137.210], ["M9", 572.536, 138.810], ["M9", 572.536, 140.410], ["M9", 572.536, 142.010], ["M9", 572.536, 143.610], ["M9", 572.536, 145.210], ["M9", 572.536, 146.810], ["M9", 572.536, 148.410], ["M9", 567.136, 134.010], ["M9", 567.136, 135.610], ["M9", 567.136, 137.210], ["M9", 567.136, 138.810], ["M9", 567.136, 140.410], ["M9", 567.136, 142.010], ["M9", 567.136, 143.610], ["M9", 567.136, 145.210], ["M9", 567.136, 146.810], ["M9", 567.136, 148.410]]
VDD_AE = [["M9", 78.436, 34.010], ["M9", 78.436, 35.610], ["M9", 78.436, 37.210], ["M9", 78.436, 38.810], ["M9", 78.436, 40.410], ["M9", 78.436, 42.010], ["M9", 78.436, 43.610], ["M9", 78.436, 45.210], ["M9", 78.436, 46.810], ["M9", 78.436, 48.410], ["M9", 73.036, 34.010], ["M9", 73.036, 35.610], ["M9", 73.036, 37.210], ["M9", 73.036, 38.810], ["M9", 73.036, 40.410], ["M9", 73.036, 42.010], ["M9", 73.036, 43.610], ["M9", 73.036, 45.210], ["M9", 73.036, 46.810], ["M9", 73.036, 48.410], ["M9", 67.636, 34.010], ["M9", 67.636, 35.610], ["M9", 67.636, 37.210], ["M9", 67.636, 38.810], ["M9", 67.636, 40.410], ["M9", 67.636, 42.010], ["M9", 67.636, 43.610], ["M9", 67.636, 45.210], ["M9", 67.636, 46.810], ["M9", 67.636, 48.410], ["M9", 176.284, 34.010], ["M9", 176.284, 35.610], ["M9", 176.284, 37.210], ["M9", 176.284, 38.810], ["M9", 176.284, 40.410], ["M9", 176.284, 42.010], ["M9", 176.284, 43.610], ["M9", 176.284, 45.210], ["M9", 176.284, 46.810], ["M9", 176.284, 48.410], ["M9", 170.884, 34.010], ["M9", 170.884, 35.610], ["M9", 170.884, 37.210], ["M9", 170.884, 38.810], ["M9", 170.884, 40.410], ["M9", 170.884, 42.010], ["M9", 170.884, 43.610], ["M9", 170.884, 45.210], ["M9", 170.884, 46.810], ["M9", 170.884, 48.410], ["M9", 165.484, 34.010], ["M9", 165.484, 35.610], ["M9", 165.484, 37.210], ["M9", 165.484, 38.810], ["M9", 165.484, 40.410], ["M9", 165.484, 42.010], ["M9", 165.484, 43.610], ["M9", 165.484, 45.210], ["M9", 165.484, 46.810], ["M9", 165.484, 48.410], ["M9", 278.884, 34.010], ["M9", 278.884, 35.610], ["M9", 278.884, 37.210], ["M9", 278.884, 38.810], ["M9", 278.884, 40.410], ["M9", 278.884, 42.010], ["M9", 278.884, 43.610], ["M9", 278.884, 45.210], ["M9", 278.884, 46.810], ["M9", 278.884, 48.410], ["M9", 273.484, 34.010], ["M9", 273.484, 35.610], ["M9", 273.484, 37.210], ["M9", 273.484, 38.810], ["M9", 273.484, 40.410], ["M9", 273.484, 42.010], ["M9", 273.484, 43.610], ["M9", 273.484, 45.210], ["M9", 273.484, 46.810], ["M9", 273.484, 48.410], ["M9", 268.084, 34.010], ["M9", 268.084, 35.610], ["M9", 268.084, 37.210], ["M9", 268.084, 38.810], ["M9", 268.084, 40.410], ["M9", 268.084, 42.010], ["M9", 268.084, 43.610], ["M9", 268.084, 45.210], ["M9", 268.084, 46.810], ["M9", 268.084, 48.410], ["M9", 376.732, 34.010], ["M9", 376.732, 35.610], ["M9", 376.732, 37.210], ["M9", 376.732, 38.810], ["M9", 376.732, 40.410], ["M9", 376.732, 42.010], ["M9", 376.732, 43.610], ["M9", 376.732, 45.210], ["M9", 376.732, 46.810], ["M9", 376.732, 48.410], ["M9", 371.332, 34.010], ["M9", 371.332, 35.610], ["M9", 371.332, 37.210], ["M9", 371.332, 38.810], ["M9", 371.332, 40.410], ["M9", 371.332, 42.010], ["M9", 371.332, 43.610], ["M9", 371.332, 45.210], ["M9", 371.332, 46.810], ["M9", 371.332, 48.410], ["M9", 365.932, 34.010], ["M9", 365.932, 35.610], ["M9", 365.932, 37.210], ["M9", 365.932, 38.810], ["M9", 365.932, 40.410], ["M9", 365.932, 42.010], ["M9", 365.932, 43.610], ["M9", 365.932, 45.210], ["M9", 365.932, 46.810], ["M9", 365.932, 48.410], ["M9", 474.580, 34.010], ["M9", 474.580, 35.610], ["M9", 474.580, 37.210], ["M9", 474.580, 38.810], ["M9", 474.580, 40.410], ["M9", 474.580, 42.010], ["M9", 474.580, 43.610], ["M9", 474.580, 45.210], ["M9", 474.580, 46.810], ["M9", 474.580, 48.410], ["M9", 469.180, 34.010], ["M9", 469.180, 35.610], ["M9", 469.180, 37.210], ["M9", 469.180, 38.810], ["M9", 469.180, 40.410], ["M9", 469.180, 42.010], ["M9", 469.180, 43.610], ["M9", 469.180, 45.210], ["M9", 469.180, 46.810], ["M9", 469.180, 48.410], ["M9", 577.180, 34.010], ["M9", 577.180, 35.610], ["M9", 577.180, 37.210], ["M9", 577.180, 38.810], ["M9", 577.180, 40.410], ["M9", 577.180, 42.010], ["M9", 577.180, 43.610], ["M9", 577.180, 45.210], ["M9", 577.180, 46.810], ["M9", 577.180, 48.410], ["M9", 571.780, 34.010], ["M9", 571.780, 35.610], ["M9", 571.780, 37.210], ["M9", 571.780, 38.810], ["M9", 571.780, 40.410], ["M9", 571.780, 42.010], ["M9", 571.780, 43.610], ["M9", 571.780, 45.210], ["M9", 571.780, 46.810], ["M9", 571.780, 48.410], ["M9", 566.380, 34.010], ["M9", 566.380, 35.610], ["M9", 566.380, 37.210], ["M9", 566.380, 38.810], ["M9", 566.380, 40.410], ["M9", 566.380, 42.010], ["M9", 566.380, 43.610], ["M9", 566.380, 45.210], ["M9", 566.380, 46.810], ["M9", 566.380, 48.410], ["M9", 29.836, 84.010], ["M9", 29.836, 85.610], ["M9", 29.836, 87.210], ["M9", 29.836, 88.810], ["M9", 29.836, 90.410], ["M9", 29.836, 92.010], ["M9", 29.836, 93.610], ["M9", 29.836, 95.210], ["M9", 29.836, 96.810], ["M9", 29.836, 98.410], ["M9", 24.436, 84.010], ["M9", 24.436, 85.610], ["M9", 24.436, 87.210], ["M9", 24.436, 88.810], ["M9", 24.436, 90.410], ["M9", 24.436, 92.010], ["M9", 24.436, 93.610], ["M9", 24.436, 95.210], ["M9", 24.436, 96.810], ["M9", 24.436, 98.410], ["M9", 19.036, 84.010], ["M9", 19.036, 85.610], ["M9", 19.036, 87.210], ["M9", 19.036, 88.810], ["M9", 19.036, 90.410], ["M9", 19.036, 92.010], ["M9", 19.036, 93.610], ["M9", 19.036, 95.210], ["M9", 19.036, 96.810], ["M9", 19.036, 98.410], ["M9", 127.036, 84.010], ["M9", 127.036, 85.610], ["M9", 127.036, 87.210], ["M9", 127.036, 88.810], ["M9", 127.036, 90.410], ["M9", 127.036, 92.010], ["M9", 127.036, 93.610], ["M9", 127.036, 95.210], ["M9", 127.036, 96.810], ["M9", 127.036, 98.410], ["M9", 121.636, 84.010], ["M9", 121.636, 85.610], ["M9", 121.636, 87.210], ["M9", 121.636, 88.810], ["M9", 121.636, 90.410], ["M9", 121.636, 92.010], ["M9", 121.636, 93.610], ["M9", 121.636, 95.210], ["M9", 121.636, 96.810], ["M9", 121.636, 98.410], ["M9", 116.236, 84.010], ["M9", 116.236, 85.610], ["M9", 116.236, 87.210], ["M9", 116.236, 88.810], ["M9", 116.236, 90.410], ["M9", 116.236, 92.010], ["M9", 116.236, 93.610], ["M9", 116.236, 95.210], ["M9", 116.236, 96.810], ["M9", 116.236, 98.410], ["M9", 224.884, 84.010], ["M9", 224.884, 85.610], ["M9", 224.884, 87.210], ["M9", 224.884, 88.810], ["M9", 224.884, 90.410], ["M9", 224.884, 92.010], ["M9", 224.884, 93.610], ["M9", 224.884, 95.210], ["M9", 224.884, 96.810], ["M9", 224.884, 98.410], ["M9", 219.484, 84.010], ["M9", 219.484, 85.610], ["M9", 219.484, 87.210], ["M9", 219.484, 88.810], ["M9", 219.484, 90.410], ["M9", 219.484, 92.010], ["M9", 219.484, 93.610], ["M9", 219.484, 95.210], ["M9", 219.484, 96.810], ["M9", 219.484, 98.410], ["M9", 328.132, 84.010], ["M9", 328.132, 85.610], ["M9", 328.132, 87.210], ["M9", 328.132, 88.810], ["M9", 328.132, 90.410], ["M9", 328.132, 92.010], ["M9", 328.132, 93.610], ["M9", 328.132, 95.210], ["M9", 328.132, 96.810], ["M9", 328.132, 98.410], ["M9", 322.732, 84.010], ["M9", 322.732, 85.610], ["M9", 322.732, 87.210], ["M9", 322.732, 88.810], ["M9", 322.732, 90.410], ["M9", 322.732, 92.010], ["M9", 322.732, 93.610], ["M9", 322.732, 95.210], ["M9", 322.732, 96.810], ["M9", 322.732, 98.410], ["M9", 317.332, 84.010], ["M9", 317.332, 85.610], ["M9", 317.332, 87.210], ["M9", 317.332, 88.810], ["M9", 317.332, 90.410], ["M9", 317.332, 92.010], ["M9", 317.332, 93.610], ["M9", 317.332, 95.210], ["M9", 317.332, 96.810], ["M9", 317.332, 98.410], ["M9", 425.332, 84.010], ["M9", 425.332, 85.610], ["M9", 425.332, 87.210], ["M9", 425.332, 88.810], ["M9", 425.332, 90.410], ["M9", 425.332, 92.010], ["M9", 425.332, 93.610], ["M9", 425.332, 95.210], ["M9", 425.332, 96.810], ["M9", 425.332, 98.410], ["M9", 419.932, 84.010], ["M9", 419.932, 85.610], ["M9", 419.932, 87.210], ["M9", 419.932, 88.810], ["M9", 419.932, 90.410], ["M9", 419.932, 92.010], ["M9", 419.932, 93.610], ["M9", 419.932, 95.210], ["M9", 419.932, 96.810], ["M9", 419.932, 98.410], ["M9", 528.580, 84.010], ["M9", 528.580, 85.610], ["M9", 528.580, 87.210], ["M9", 528.580, 88.810], ["M9", 528.580, 90.410], ["M9", 528.580, 92.010], ["M9", 528.580, 93.610], ["M9", 528.580, 95.210], ["M9", 528.580, 96.810], ["M9", 528.580, 98.410], ["M9", 523.180, 84.010], ["M9", 523.180, 85.610], ["M9", 523.180, 87.210], ["M9", 523.180, 88.810], ["M9", 523.180, 90.410], ["M9", 523.180, 92.010], ["M9", 523.180, 93.610], ["M9", 523.180, 95.210], ["M9", 523.180, 96.810], ["M9", 523.180, 98.410], ["M9", 517.780, 84.010], ["M9", 517.780, 85.610], ["M9", 517.780, 87.210], ["M9", 517.780, 88.810], ["M9", 517.780, 90.410], ["M9", 517.780, 92.010], ["M9", 517.780, 93.610], ["M9", 517.780, 95.210], ["M9", 517.780, 96.810], ["M9", 517.780, 98.410], ["M9", 29.836, 184.010], ["M9", 29.836, 185.610], ["M9", 29.836, 187.210], ["M9", 29.836, 188.810], ["M9", 29.836, 190.410], ["M9", 29.836, 192.010], ["M9", 29.836, 193.610], ["M9", 29.836, 195.210], ["M9", 29.836, 196.810], ["M9", 29.836, 198.410], ["M9", 24.436, 184.010], ["M9", 24.436, 185.610], ["M9", 24.436, 187.210], ["M9", 24.436, 188.810], ["M9", 24.436, 190.410], ["M9", 24.436, 192.010], ["M9", 24.436, 193.610], ["M9", 24.436, 195.210], ["M9", 24.436, 196.810], ["M9", 24.436, 198.410], ["M9", 19.036, 184.010], ["M9", 19.036, 185.610], ["M9", 19.036, 187.210], ["M9", 19.036, 188.810], ["M9", 19.036, 190.410], ["M9", 19.036, 192.010], ["M9", 19.036, 193.610], ["M9", 19.036, 195.210], ["M9", 19.036, 196.810], ["M9", 19.036, 198.410], ["M9", 127.036, 184.010], ["M9", 127.036, 185.610], ["M9", 127.036, 187.210], ["M9", 127.036, 188.810], ["M9", 127.036, 190.410], ["M9", 127.036, 192.010], ["M9", 127.036, 193.610], ["M9", 127.036, 195.210], ["M9", 127.036, 196.810], ["M9", 127.036, 198.410], ["M9", 121.636, 184.010], ["M9", 121.636, 185.610], ["M9", 121.636, 187.210], ["M9", 121.636, 188.810], ["M9", 121.636, 190.410], ["M9", 121.636, 192.010], ["M9", 121.636, 193.610], ["M9", 121.636, 195.210], ["M9", 121.636, 196.810], ["M9", 121.636, 198.410], ["M9", 116.236, 184.010], ["M9", 116.236, 185.610], ["M9", 116.236, 187.210], ["M9", 116.236, 188.810], ["M9", 116.236, 190.410], ["M9", 116.236, 192.010], ["M9", 116.236, 193.610], ["M9", 116.236, 195.210], ["M9", 116.236, 196.810], ["M9", 116.236, 198.410], ["M9", 224.884, 184.010], ["M9", 224.884, 185.610], ["M9", 224.884, 187.210], ["M9", 224.884, 188.810], ["M9", 224.884, 190.410], ["M9", 224.884, 192.010], ["M9", 224.884, 193.610], ["M9", 224.884, 195.210], ["M9", 224.884, 196.810], ["M9", 224.884, 198.410], ["M9", 219.484, 184.010], ["M9", 219.484, 185.610], ["M9", 219.484, 187.210], ["M9", 219.484, 188.810], ["M9", 219.484, 190.410], ["M9", 219.484, 192.010], ["M9", 219.484, 193.610], ["M9", 219.484, 195.210], ["M9", 219.484, 196.810], ["M9", 219.484, 198.410], ["M9", 328.132, 184.010], ["M9", 328.132, 185.610], ["M9", 328.132, 187.210], ["M9", 328.132, 188.810], ["M9", 328.132, 190.410], ["M9", 328.132, 192.010], ["M9", 328.132, 193.610], ["M9", 328.132, 195.210], ["M9", 328.132, 196.810], ["M9", 328.132, 198.410], ["M9", 322.732, 184.010], ["M9", 322.732, 185.610], ["M9", 322.732, 187.210], ["M9", 322.732, 188.810], ["M9", 322.732, 190.410], ["M9", 322.732, 192.010], ["M9", 322.732, 193.610], ["M9", 322.732, 195.210], ["M9", 322.732, 196.810], ["M9", 322.732, 198.410], ["M9", 317.332, 184.010], ["M9", 317.332, 185.610], ["M9", 317.332, 187.210], ["M9", 317.332, 188.810], ["M9", 317.332, 190.410], ["M9", 317.332, 192.010], ["M9", 317.332, 193.610], ["M9", 317.332, 195.210], ["M9", 317.332, 196.810], ["M9", 317.332, 198.410], ["M9", 425.332, 184.010], ["M9", 425.332, 185.610], ["M9", 425.332, 187.210], ["M9", 425.332, 188.810], ["M9", 425.332, 190.410], ["M9", 425.332, 192.010], ["M9", 425.332, 193.610], ["M9", 425.332, 195.210], ["M9", 425.332, 196.810], ["M9", 425.332, 198.410], ["M9", 419.932, 184.010], ["M9", 419.932, 185.610], ["M9", 419.932, 187.210], ["M9", 419.932, 188.810], ["M9", 419.932, 190.410], ["M9", 419.932, 192.010], ["M9", 419.932, 193.610], ["M9", 419.932, 195.210], ["M9", 419.932, 196.810], ["M9", 419.932, 198.410], ["M9", 528.580, 184.010], ["M9", 528.580, 185.610], ["M9", 528.580, 187.210], ["M9", 528.580, 188.810], ["M9", 528.580, 190.410], ["M9", 528.580, 192.010], ["M9", 528.580, 193.610], ["M9", 528.580, 195.210], ["M9", 528.580, 196.810], ["M9", 528.580, 198.410], ["M9", 523.180, 184.010], ["M9", 523.180, 185.610], ["M9", 523.180, 187.210], ["M9", 523.180, 188.810], ["M9", 523.180, 190.410], ["M9", 523.180, 192.010], ["M9", 523.180, 193.610], ["M9", 523.180, 195.210], ["M9", 523.180, 196.810], ["M9", 523.180, 198.410], ["M9", 517.780, 184.010], ["M9", 517.780, 185.610], ["M9", 517.780, 187.210], ["M9", 517.780, 188.810], ["M9", 517.780, 190.410], ["M9", 517.780, 192.010], ["M9", 517.780, 193.610], ["M9", 517.780, 195.210], ["M9", 517.780, 196.810], ["M9", 517.780, 198.410], ["M9", 78.436, 234.010], ["M9", 78.436, 235.610], ["M9", 78.436, 237.210], ["M9", 78.436, 238.810], ["M9", 78.436, 240.410], ["M9", 78.436, 242.010], ["M9", 78.436, 243.610], ["M9", 78.436, 245.210], ["M9", 78.436, 246.810], ["M9", 78.436, 248.410], ["M9", 73.036, 234.010], ["M9", 73.036, 235.610], ["M9", 73.036, 237.210], ["M9", 73.036, 238.810], ["M9", 73.036, 240.410], ["M9", 73.036, 242.010], ["M9", 73.036, 243.610], ["M9", 73.036, 245.210], ["M9", 73.036, 246.810], ["M9", 73.036, 248.410], ["M9", 67.636, 234.010], ["M9", 67.636, 235.610], ["M9", 67.636, 237.210], ["M9", 67.636, 238.810], ["M9", 67.636, 240.410], ["M9", 67.636, 242.010], ["M9", 67.636, 243.610], ["M9", 67.636, 245.210], ["M9", 67.636, 246.810], ["M9", 67.636, 248.410], ["M9", 176.284, 234.010], ["M9", 176.284, 235.610], ["M9", 176.284, 237.210], ["M9", 176.284, 238.810], ["M9", 176.284, 240.410], ["M9", 176.284, 242.010], ["M9", 176.284, 243.610], ["M9", 176.284, 245.210], ["M9", 176.284, 246.810], ["M9", 176.284, 248.410], ["M9", 170.884, 234.010], ["M9", 170.884, 235.610], ["M9", 170.884, 237.210], ["M9", 170.884, 238.810], ["M9", 170.884, 240.410], ["M9", 170.884, 242.010], ["M9", 170.884, 243.610], ["M9", 170.884, 245.210], ["M9", 170.884, 246.810], ["M9", 170.884, 248.410], ["M9", 165.484, 234.010], ["M9", 165.484, 235.610], ["M9", 165.484, 237.210], ["M9", 165.484, 238.810], ["M9", 165.484, 240.410], ["M9", 165.484, 242.010], ["M9", 165.484, 243.610], ["M9", 165.484, 245.210], ["M9", 165.484, 246.810], ["M9", 165.484, 248.410], ["M9", 278.884, 234.010], ["M9", 278.884, 235.610], ["M9", 278.884, 237.210], ["M9", 278.884, 238.810], ["M9", 278.884, 240.410], ["M9", 278.884, 242.010], ["M9", 278.884, 243.610], ["M9", 278.884, 245.210], ["M9", 278.884, 246.810], ["M9", 278.884, 248.410], ["M9", 273.484, 234.010], ["M9", 273.484, 235.610], ["M9", 273.484, 237.210], ["M9", 273.484, 238.810], ["M9", 273.484, 240.410], ["M9", 273.484, 242.010], ["M9", 273.484, 243.610], ["M9", 273.484, 245.210], ["M9", 273.484, 246.810], ["M9", 273.484, 248.410], ["M9", 268.084, 234.010], ["M9", 268.084, 235.610], ["M9", 268.084, 237.210], ["M9", 268.084, 238.810], ["M9", 268.084, 240.410], ["M9", 268.084, 242.010], ["M9", 268.084, 243.610], ["M9", 268.084, 245.210], ["M9", 268.084, 246.810], ["M9", 268.084, 248.410], ["M9", 376.732, 234.010], ["M9", 376.732, 235.610], ["M9", 376.732, 237.210], ["M9", 376.732, 238.810], ["M9", 376.732, 240.410], ["M9", 376.732, 242.010], ["M9", 376.732, 243.610], ["M9", 376.732, 245.210], ["M9", 376.732, 246.810], ["M9", 376.732, 248.410], ["M9", 371.332, 234.010], ["M9", 371.332, 235.610], ["M9", 371.332, 237.210], ["M9", 371.332, 238.810], ["M9", 371.332, 240.410], ["M9", 371.332, 242.010], ["M9", 371.332, 243.610], ["M9", 371.332, 245.210], ["M9", 371.332, 246.810], ["M9", 371.332, 248.410], ["M9", 365.932, 234.010], ["M9", 365.932, 235.610], ["M9", 365.932, 237.210], ["M9", 365.932, 238.810], ["M9", 365.932, 240.410], ["M9", 365.932, 242.010], ["M9", 365.932, 243.610], ["M9", 365.932, 245.210], ["M9", 365.932, 246.810], ["M9", 365.932, 248.410], ["M9", 474.580, 234.010], ["M9", 474.580, 235.610], ["M9", 474.580, 237.210], ["M9", 474.580, 238.810], ["M9", 474.580, 240.410], ["M9", 474.580, 242.010], ["M9", 474.580, 243.610], ["M9", 474.580, 245.210], ["M9", 474.580, 246.810], ["M9", 474.580, 248.410], ["M9", 469.180, 234.010], ["M9", 469.180, 235.610], ["M9", 469.180, 237.210], ["M9", 469.180, 238.810], ["M9", 469.180, 240.410], ["M9", 469.180, 242.010], ["M9", 469.180, 243.610], ["M9", 469.180, 245.210], ["M9", 469.180, 246.810], ["M9", 469.180, 248.410], ["M9", 577.180, 234.010], ["M9", 577.180, 235.610], ["M9", 577.180, 237.210], ["M9", 577.180, 238.810], ["M9", 577.180, 240.410], ["M9", 577.180, 242.010], ["M9", 577.180, 243.610], ["M9", 577.180, 245.210], ["M9", 577.180, 246.810], ["M9", 577.180, 248.410], ["M9", 571.780, 234.010], ["M9", 571.780, 235.610], ["M9", 571.780, 237.210], ["M9", 571.780, 238.810], ["M9", 571.780, 240.410], ["M9", 571.780, 242.010], ["M9", 571.780, 243.610], ["M9", 571.780, 245.210], ["M9", 571.780, 246.810], ["M9", 571.780, 248.410], ["M9", 566.380, 234.010], ["M9", 566.380, 235.610], ["M9", 566.380, 237.210], ["M9", 566.380, 238.810], ["M9", 566.380, 240.410], ["M9", 566.380, 242.010], ["M9", 566.380, 243.610], ["M9", 566.380, 245.210], ["M9", 566.380, 246.810], ["M9", 566.380, 248.410]]
VSS = [["M9", 27.136, 34.010], ["M9", 27.136, 35.610], ["M9", 27.136, 37.210], ["M9", 27.136, 38.810], ["M9", 27.136, 40.410], ["M9", 27.136, 42.010], ["M9", 27.136, 43.610], ["M9", 27.136, 45.210], ["M9", 27.136, 46.810], ["M9", 27.136, 48.410], ["M9", 21.736, 34.010], ["M9", 21.736, 35.610], ["M9", 21.736, 37.210], ["M9", 21.736, 38.810], ["M9", 21.736, 40.410], ["M9", 21.736, 42.010], ["M9", 21.736, 43.610], ["M9", 21.736, 45.210], ["M9", 21.736, 46.810], ["M9", 21.736, 48.410], ["M9", 16.336, 34.010], ["M9", 16.336, 35.610], ["M9", 16.336, 37.210], ["M9", 16.336, 38.810], ["M9", 16.336, 40.410], ["M9", 16.336, 42.010], ["M9", 16.336, 43.610], ["M9", 16.336, 45.210], ["M9", 16.336, 46.810], ["M9", 16.336, 48.410], ["M9", 129.736, 34.010], ["M9", 129.736, 35.610], ["M9", 129.736, 37.210], ["M9", 129.736, 38.810], ["M9", 129.736, 40.410], ["M9", 129.736, 42.010], ["M9", 129.736, 43.610], ["M9", 129.736, 45.210], ["M9", 129.736, 46.810], ["M9", 129.736, 48.410], ["M9", 124.336, 34.010], ["M9", 124.336, 35.610], ["M9", 124.336, 37.210], ["M9", 124.336, 38.810], ["M9", 124.336, 40.410], ["M9", 124.336, 42.010], ["M9", 124.336, 43.610], ["M9", 124.336, 45.210], ["M9", 124.336, 46.810], ["M9", 124.336, 48.410], ["M9", 118.936, 34.010], ["M9", 118.936, 35.610], ["M9", 118.936, 37.210], ["M9", 118.936, 38.810], ["M9", 118.936, 40.410], ["M9", 118.936, 42.010], ["M9", 118.936, 43.610], ["M9", 118.936, 45.210], ["M9", 118.936, 46.810], ["M9", 118.936, 48.410], ["M9", 227.584, 34.010], ["M9", 227.584, 35.610], ["M9", 227.584, 37.210], ["M9", 227.584, 38.810], ["M9", 227.584, 40.410], ["M9", 227.584, 42.010], ["M9", 227.584, 43.610], ["M9", 227.584, 45.210], ["M9", 227.584, 46.810], ["M9", 227.584, 48.410], ["M9", 222.184, 34.010], ["M9", 222.184, 35.610], ["M9", 222.184, 37.210], ["M9", 222.184, 38.810], ["M9", 222.184, 40.410], ["M9", 222.184, 42.010], ["M9", 222.184, 43.610], ["M9", 222.184, 45.210], ["M9", 222.184, 46.810], ["M9", 222.184, 48.410], ["M9", 216.784, 34.010], ["M9", 216.784, 35.610], ["M9", 216.784, 37.210], ["M9", 216.784, 38.810], ["M9", 216.784, 40.410], ["M9", 216.784, 42.010], ["M9", 216.784, 43.610], ["M9", 216.784, 45.210], ["M9", 216.784, 46.810], ["M9", 216.784, 48.410], ["M9", 325.432, 34.010], ["M9", 325.432, 35.610], ["M9", 325.432, 37.210], ["M9", 325.432, 38.810], ["M9", 325.432, 40.410], ["M9", 325.432, 42.010], ["M9", 325.432, 43.610], ["M9", 325.432, 45.210], ["M9", 325.432, 46.810], ["M9", 325.432, 48.410], ["M9", 320.032, 34.010], ["M9", 320.032, 35.610], ["M9", 320.032, 37.210], ["M9", 320.032, 38.810], ["M9", 320.032, 40.410], ["M9", 320.032, 42.010], ["M9", 320.032, 43.610], ["M9", 320.032, 45.210], ["M9", 320.032, 46.810], ["M9", 320.032, 48.410], ["M9", 428.032, 34.010], ["M9", 428.032, 35.610], ["M9", 428.032, 37.210], ["M9", 428.032, 38.810], ["M9", 428.032, 40.410], ["M9", 428.032, 42.010], ["M9", 428.032, 43.610], ["M9", 428.032, 45.210], ["M9", 428.032, 46.810], ["M9", 428.032, 48.410], ["M9", 422.632, 34.010], ["M9", 422.632, 35.610], ["M9", 422.632, 37.210], ["M9", 422.632, 38.810], ["M9", 422.632, 40.410], ["M9", 422.632, 42.010], ["M9", 422.632, 43.610], ["M9", 422.632, 45.210], ["M9", 422.632, 46.810], ["M9", 422.632, 48.410], ["M9", 417.232, 34.010], ["M9", 417.232, 35.610], ["M9", 417.232, 37.210], ["M9", 417.232, 38.810], ["M9", 417.232, 40.410], ["M9", 417.232, 42.010], ["M9", 417.232, 43.610], ["M9", 417.232, 45.210], ["M9", 417.232, 46.810], ["M9", 417.232, 48.410], ["M9", 525.880, 34.010], ["M9", 525.880, 35.610], ["M9", 525.880, 37.210], ["M9", 525.880, 38.810], ["M9", 525.880, 40.410], ["M9", 525.880, 42.010], ["M9", 525.880, 43.610], ["M9", 525.880, 45.210], ["M9", 525.880, 46.810], ["M9", 525.880, 48.410], ["M9", 520.480, 34.010], ["M9", 520.480, 35.610], ["M9", 520.480, 37.210], ["M9", 520.480, 38.810], ["M9", 520.480, 40.410], ["M9", 520.480, 42.010], ["M9", 520.480, 43.610], ["M9", 520.480, 45.210], ["M9", 520.480, 46.810], ["M9", 520.480, 48.410], ["M9", 75.736, 84.010], ["M9", 75.736, 85.610], ["M9", 75.736, 87.210], ["M9", 75.736, 88.810], ["M9", 75.736, 90.410], ["M9", 75.736, 92.010], ["M9", 75.736, 93.610], ["M9", 75.736, 95.210], ["M9", 75.736, 96.810], ["M9", 75.736, 98.410], ["M9", 70.336, 84.010], ["M9", 70.336, 85.610], ["M9", 70.336, 87.210], ["M9", 70.336, 88.810], ["M9", 70.336, 90.410], ["M9", 70.336, 92.010], ["M9", 70.336, 93.610], ["M9", 70.336, 95.210], ["M9", 70.336, 96.810], ["M9", 70.336, 98.410], ["M9", 178.984, 84.010], ["M9", 178.984, 85.610], ["M9", 178.984, 87.210], ["M9", 178.984, 88.810], ["M9", 178.984, 90.410], ["M9", 178.984, 92.010], ["M9", 178.984, 93.610], ["M9", 178.984, 95.210], ["M9", 178.984, 96.810], ["M9", 178.984, 98.410], ["M9", 173.584, 84.010], ["M9", 173.584, 85.610], ["M9", 173.584, 87.210], ["M9", 173.584, 88.810], ["M9", 173.584, 90.410], ["M9", 173.584, 92.010], ["M9", 173.584, 93.610], ["M9", 173.584, 95.210], ["M9", 173.584, 96.810], ["M9", 173.584, 98.410], ["M9", 168.184, 84.010], ["M9", 168.184, 85.610], ["M9", 168.184, 87.210], ["M9", 168.184, 88.810], ["M9", 168.184, 90.410], ["M9", 168.184, 92.010], ["M9", 168.184, 93.610], ["M9", 168.184, 95.210], ["M9", 168.184, 96.810], ["M9", 168.184, 98.410], ["M9", 276.184, 84.010], ["M9", 276.184, 85.610], ["M9", 276.184, 87.210], ["M9", 276.184, 88.810], ["M9", 276.184, 90.410], ["M9", 276.184, 92.010], ["M9", 276.184, 93.610], ["M9", 276.184, 95.210], ["M9", 276.184, 96.810], ["M9", 276.184, 98.410], ["M9", 270.784, 84.010], ["M9", 270.784, 85.610], ["M9", 270.784, 87.210], ["M9", 270.784, 88.810], ["M9", 270.784, 90.410], ["M9", 270.784, 92.010], ["M9", 270.784, 93.610], ["M9", 270.784, 95.210], ["M9", 270.784, 96.810], ["M9", 270.784, 98.410], ["M9", 379.432, 84.010], ["M9", 379.432, 85.610], ["M9", 379.432, 87.210], ["M9", 379.432, 88.810], ["M9", 379.432, 90.410], ["M9", 379.432, 92.010], ["M9", 379.432, 93.610], ["M9", 379.432, 95.210], ["M9", 379.432, 96.810], ["M9", 379.432, 98.410], ["M9", 374.032, 84.010], ["M9", 374.032, 85.610], ["M9", 374.032, 87.210], ["M9", 374.032, 88.810], ["M9", 374.032, 90.410], ["M9", 374.032, 92.010], ["M9", 374.032, 93.610], ["M9", 374.032, 95.210], ["M9", 374.032, 96.810], ["M9", 374.032, 98.410], ["M9", 368.632, 84.010], ["M9", 368.632, 85.610], ["M9", 368.632, 87.210], ["M9", 368.632, 88.810], ["M9", 368.632, 90.410], ["M9", 368.632, 92.010], ["M9", 368.632, 93.610], ["M9", 368.632, 95.210], ["M9", 368.632, 96.810], ["M9", 368.632, 98.410], ["M9", 477.280, 84.010], ["M9", 477.280, 85.610], ["M9", 477.280, 87.210], ["M9", 477.280, 88.810], ["M9", 477.280, 90.410], ["M9", 477.280, 92.010], ["M9", 477.280, 93.610], ["M9", 477.280, 95.210], ["M9", 477.280, 96.810], ["M9", 477.280, 98.410], ["M9", 471.880, 84.010], ["M9", 471.880, 85.610], ["M9", 471.880, 87.210], ["M9", 471.880, 88.810], ["M9", 471.880, 90.410], ["M9", 471.880, 92.010], ["M9", 471.880, 93.610], ["M9", 471.880, 95.210], ["M9", 471.880, 96.810], ["M9", 471.880, 98.410], ["M9", 466.480, 84.010], ["M9", 466.480, 85.610], ["M9", 466.480, 87.210], ["M9", 466.480, 88.810], ["M9", 466.480, 90.410], ["M9", 466.480, 92.010], ["M9", 466.480, 93.610], ["M9", 466.480, 95.210], ["M9", 466.480, 96.810], ["M9", 466.480, 98.410], ["M9", 574.480, 84.010], ["M9", 574.480, 85.610], ["M9", 574.480, 87.210], ["M9", 574.480, 88.810], ["M9", 574.480, 90.410], ["M9", 574.480, 92.010], ["M9", 574.480, 93.610], ["M9", 574.480, 95.210], ["M9", 574.480, 96.810], ["M9", 574.480, 98.410], ["M9", 569.080, 84.010], ["M9", 569.080, 85.610], ["M9", 569.080, 87.210], ["M9", 569.080, 88.810], ["M9", 569.080, 90.410], ["M9", 569.080, 92.010], ["M9", 569.080, 93.610], ["M9", 569.080, 95.210], ["M9", 569.080, 96.810], ["M9", 569.080, 98.410], ["M9", 29.836, 134.010], ["M9", 29.836, 135.610], ["M9", 29.836, 137.210], ["M9", 29.836, 138.810], ["M9", 29.836, 140.410], ["M9", 29.836, 142.010], ["M9", 29.836, 143.610], ["M9", 29.836, 145.210], ["M9", 29.836, 146.810], ["M9", 29.836, 148.410], ["M9", 24.436, 134.010], ["M9", 24.436, 135.610], ["M9", 24.436, 137.210], ["M9", 24.436, 138.810], ["M9", 24.436, 140.410], ["M9", 24.436, 142.010], ["M9", 24.436, 143.610], ["M9", 24.436, 145.210], ["M9", 24.436, 146.810], ["M9", 24.436, 148.410], ["M9", 19.036, 134.010], ["M9", 19.036, 135.610], ["M9", 19.036, 137.210], ["M9", 19.036, 138.810], ["M9", 19.036, 140.410], ["M9", 19.036, 142.010], ["M9", 19.036, 143.610], ["M9", 19.036, 145.210], ["M9", 19.036, 146.810], ["M9", 19.036, 148.410], ["M9", 127.036, 134.010], ["M9", 127.036, 135.610], ["M9", 127.036, 137.210], ["M9", 127.036, 138.810], ["M9", 127.036, 140.410], ["M9", 127.036, 142.010], ["M9", 127.036, 143.610], ["M9", 127.036, 145.210], ["M9", 127.036, 146.810], ["M9", 127.036, 148.410], ["M9", 121.636, 134.010], ["M9", 121.636, 135.610], ["M9", 121.636, 137.210], ["M9", 121.636, 138.810], ["M9", 121.636, 140.410], ["M9", 121.636, 142.010], ["M9", 121.636, 143.610], ["M9", 121.636, 145.210], ["M9", 121.636, 146.810], ["M9", 121.636, 148.410], ["M9", 116.236, 134.010], ["M9", 116.236, 135.610], ["M9", 116.236, 137.210], ["M9", 116.236, 138.810], ["M9", 116.236, 140.410], ["M9", 116.236, 142.010], ["M9", 116.236, 143.610], ["M9", 116.236, 145.210], ["M9", 116.236, 146.810], ["M9", 116.236, 148.410], ["M9", 229.636, 134.010], ["M9", 229.636, 135.610], ["M9", 229.636, 137.210], ["M9", 229.636, 138.810], ["M9", 229.636, 140.410], ["M9", 229.636, 142.010], ["M9", 229.636, 143.610], ["M9", 229.636, 145.210], ["M9", 229.636, 146.810], ["M9", 229.636, 148.410], ["M9", 224.236, 134.010], ["M9", 224.236, 135.610], ["M9", 224.236, 137.210], ["M9", 224.236, 138.810], ["M9", 224.236, 140.410], ["M9", 224.236, 142.010], ["M9", 224.236, 143.610], ["M9", 224.236, 145.210], ["M9", 224.236, 146.810], ["M9", 224.236, 148.410], ["M9", 218.836, 134.010], ["M9", 218.836, 135.610], ["M9", 218.836, 137.210], ["M9", 218.836, 138.810], ["M9", 218.836, 140.410], ["M9", 218.836, 142.010], ["M9", 218.836, 143.610], ["M9", 218.836, 145.210], ["M9", 218.836, 146.810], ["M9", 218.836, 148.410], ["M9", 326.836, 134.010], ["M9", 326.836, 135.610], ["M9", 326.836, 137.210], ["M9", 326.836, 138.810], ["M9", 326.836, 140.410], ["M9", 326.836, 142.010], ["M9", 326.836, 143.610], ["M9", 326.836, 145.210], ["M9", 326.836, 146.810], ["M9", 326.836, 148.410], ["M9", 321.436, 134.010], ["M9", 321.436, 135.610], ["M9", 321.436, 137.210], ["M9", 321.436, 138.810], ["M9", 321.436, 140.410], ["M9", 321.436, 142.010], ["M9", 321.436, 143.610], ["M9", 321.436, 145.210], ["M9", 321.436, 146.810], ["M9", 321.436, 148.410], ["M9", 316.036, 134.010], ["M9", 316.036, 135.610], ["M9", 316.036, 137.210], ["M9", 316.036, 138.810], ["M9", 316.036, 140.410], ["M9", 316.036, 142.010], ["M9", 316.036, 143.610], ["M9", 316.036, 145.210], ["M9", 316.036, 146.810], ["M9", 316.036, 148.410], ["M9", 429.436, 134.010], ["M9", 429.436, 135.610], ["M9", 429.436, 137.210], ["M9", 429.436, 138.810], ["M9", 429.436, 140.410], ["M9", 429.436, 142.010], ["M9", 429.436, 143.610], ["M9", 429.436, 145.210], ["M9", 429.436, 146.810], ["M9", 429.436, 148.410], ["M9", 424.036, 134.010], ["M9", 424.036, 135.610], ["M9", 424.036, 137.210], ["M9", 424.036, 138.810], ["M9", 424.036, 140.410], ["M9", 424.036, 142.010], ["M9", 424.036, 143.610], ["M9", 424.036, 145.210], ["M9", 424.036, 146.810], ["M9", 424.036, 148.410], ["M9", 418.636, 134.010], ["M9", 418.636, 135.610], ["M9", 418.636, 137.210], ["M9", 418.636, 138.810], ["M9", 418.636, 140.410], ["M9", 418.636, 142.010], ["M9", 418.636, 143.610], ["M9", 418.636, 145.210], ["M9", 418.636, 146.810], ["M9", 418.636, 148.410], ["M9", 526.636, 134.010], ["M9", 526.636, 135.610], ["M9", 526.636, 137.210], ["M9", 526.636, 138.810], ["M9", 526.636, 140.410], ["M9", 526.636, 142.010], ["M9", 526.636, 143.610], ["M9", 526.636, 145.210], ["M9", 526.636, 146.810], ["M9", 526.636, 148.410], ["M9", 521.236, 134.010], ["M9", 521.236, 135.610], ["M9", 521.236, 137.210], ["M9", 521.236, 138.810], ["M9", 521.236, 140.410], ["M9", 521.236, 142.010], ["M9", 521.236, 143.610], ["M9", 521.236, 145.210], ["M9", 521.236, 146.810], ["M9", 521.236, 148.410], ["M9", 515.836, 134.010], ["M9", 515.836, 135.610], ["M9", 515.836, 137.210], ["M9", 515.836, 138.810], ["M9", 515.836, 140.410], ["M9", 515.836, 142.010], ["M9", 515.836, 143.610], ["M9", 515.836, 145.210], ["M9", 515.836, 146.810], ["M9", 515.836, 148.410], ["M9", 75.736, 184.010], ["M9", 75.736, 185.610], ["M9", 75.736, 187.210], ["M9", 75.736, 188.810], ["M9", 75.736, 190.410], ["M9", 75.736, 192.010], ["M9", 75.736, 193.610], ["M9", 75.736, 195.210], ["M9", 75.736, 196.810], ["M9", 75.736, 198.410], ["M9", 70.336, 184.010], ["M9", 70.336, 185.610], ["M9", 70.336, 187.210], ["M9", 70.336, 188.810], ["M9", 70.336, 190.410], ["M9", 70.336, 192.010], ["M9", 70.336, 193.610], ["M9", 70.336, 195.210], ["M9", 70.336, 196.810], ["M9", 70.336, 198.410], ["M9", 178.984, 184.010], ["M9", 178.984, 185.610], ["M9", 178.984, 187.210], ["M9", 178.984, 188.810], ["M9", 178.984, 190.410], ["M9", 178.984, 192.010], ["M9", 178.984, 193.610], ["M9", 178.984, 195.210], ["M9", 178.984, 196.810], ["M9", 178.984, 198.410], ["M9", 173.584, 184.010], ["M9", 173.584, 185.610], ["M9", 173.584, 187.210], ["M9", 173.584, 188.810], ["M9", 173.584, 190.410], ["M9", 173.584, 192.010], ["M9", 173.584, 193.610], ["M9", 173.584, 195.210], ["M9", 173.584, 196.810], ["M9", 173.584, 198.410], ["M9", 168.184, 184.010], ["M9", 168.184, 185.610], ["M9", 168.184, 187.210], ["M9", 168.184, 188.810], ["M9", 168.184, 190.410], ["M9", 168.184, 192.010], ["M9", 168.184, 193.610], ["M9", 168.184, 195.210], ["M9", 168.184, 196.810], ["M9", 168.184, 198.410], ["M9", 276.184, 184.010], ["M9", 276.184, 185.610], ["M9", 276.184, 187.210], ["M9", 276.184, 188.810], ["M9", 276.184, 190.410], ["M9", 276.184, 192.010], ["M9", 276.184, 193.610], ["M9", 276.184, 195.210], ["M9", 276.184, 196.810], ["M9", 276.184, 198.410], ["M9", 270.784, 184.010], ["M9", 270.784, 185.610], ["M9", 270.784, 187.210], ["M9", 270.784, 188.810], ["M9", 270.784, 190.410], ["M9", 270.784, 192.010], ["M9", 270.784, 193.610], ["M9", 270.784, 195.210], ["M9", 270.784, 196.810], ["M9", 270.784, 198.410], ["M9", 379.432, 184.010], ["M9", 379.432, 185.610], ["M9", 379.432, 187.210], ["M9", 379.432, 188.810], ["M9", 379.432, 190.410], ["M9", 379.432, 192.010], ["M9", 379.432, 193.610], ["M9", 379.432, 195.210], ["M9", 379.432, 196.810], ["M9", 379.432, 198.410], ["M9", 374.032, 184.010], ["M9", 374.032, 185.610], ["M9", 374.032, 187.210], ["M9", 374.032, 188.810], ["M9", 374.032, 190.410], ["M9", 374.032, 192.010], ["M9", 374.032, 193.610], ["M9", 374.032, 195.210], ["M9", 374.032, 196.810], ["M9", 374.032, 198.410], ["M9", 368.632, 184.010], ["M9", 368.632, 185.610], ["M9", 368.632, 187.210], ["M9", 368.632, 188.810], ["M9", 368.632, 190.410], ["M9", 368.632, 192.010], ["M9", 368.632, 193.610], ["M9", 368.632, 195.210], ["M9", 368.632, 196.810], ["M9", 368.632, 198.410], ["M9", 477.280, 184.010], ["M9", 477.280, 185.610], ["M9", 477.280, 187.210], ["M9", 477.280, 188.810], ["M9", 477.280, 190.410], ["M9", 477.280, 192.010], ["M9", 477.280, 193.610], ["M9", 477.280, 195.210], ["M9", 477.280, 196.810], ["M9", 477.280, 198.410], ["M9", 471.880, 184.010], ["M9", 471.880, 185.610], ["M9", 471.880, 187.210], ["M9", 471.880, 188.810], ["M9", 471.880, 190.410], ["M9", 471.880, 192.010], ["M9", 471.880, 193.610], ["M9", 471.880, 195.210], ["M9", 471.880, 196.810], ["M9", 471.880, 198.410], ["M9", 466.480, 184.010], ["M9", 466.480, 185.610], ["M9", 466.480, 187.210], ["M9", 466.480, 188.810], ["M9", 466.480, 190.410], ["M9", 466.480, 192.010], ["M9", 466.480, 193.610], ["M9", 466.480, 195.210], ["M9", 466.480, 196.810], ["M9", 466.480, 198.410], ["M9", 574.480, 184.010], ["M9", 574.480, 185.610], ["M9", 574.480, 187.210], ["M9", 574.480, 188.810], ["M9", 574.480, 190.410], ["M9", 574.480, 192.010], ["M9", 574.480, 193.610], ["M9", 574.480, 195.210], ["M9", 574.480, 196.810], ["M9", 574.480, 198.410], ["M9", 569.080, 184.010], ["M9", 569.080, 185.610], ["M9", 569.080, 187.210], ["M9", 569.080, 188.810], ["M9", 569.080, 190.410], ["M9", 569.080, 192.010], ["M9", 569.080, 193.610], ["M9", 569.080, 195.210], ["M9", 569.080, 196.810], ["M9", 569.080, 198.410], ["M9", 27.136, 234.010], ["M9", 27.136, 235.610], ["M9", 27.136, 237.210], ["M9", 27.136, 238.810], ["M9", 27.136, 240.410], ["M9", 27.136, 242.010], ["M9", 27.136, 243.610], ["M9", 27.136, 245.210], ["M9", 27.136, 246.810], ["M9", 27.136, 248.410], ["M9", 21.736, 234.010], ["M9", 21.736, 235.610], ["M9", 21.736, 237.210], ["M9", 21.736, 238.810], ["M9", 21.736, 240.410], ["M9", 21.736, 242.010], ["M9", 21.736, 243.610], ["M9", 21.736, 245.210], ["M9", 21.736, 246.810], ["M9", 21.736, 248.410], ["M9", 16.336, 234.010], ["M9", 16.336, 235.610], ["M9", 16.336, 237.210], ["M9", 16.336, 238.810], ["M9", 16.336, 240.410], ["M9", 16.336, 242.010], ["M9", 16.336, 243.610], ["M9", 16.336, 245.210], ["M9", 16.336, 246.810], ["M9", 16.336, 248.410], ["M9", 129.736, 234.010], ["M9", 129.736, 235.610], ["M9", 129.736, 237.210], ["M9", 129.736, 238.810], ["M9", 129.736, 240.410], ["M9", 129.736, 242.010], ["M9", 129.736, 243.610], ["M9", 129.736, 245.210], ["M9", 129.736, 246.810], ["M9", 129.736, 248.410], ["M9", 124.336, 234.010], ["M9", 124.336, 235.610], ["M9", 124.336, 237.210], ["M9", 124.336, 238.810], ["M9", 124.336, 240.410], ["M9", 124.336, 242.010], ["M9", 124.336, 243.610], ["M9", 124.336, 245.210], ["M9", 124.336, 246.810], ["M9", 124.336, 248.410], ["M9", 118.936, 234.010], ["M9", 118.936, 235.610], ["M9", 118.936, 237.210], ["M9", 118.936, 238.810], ["M9", 118.936, 240.410], ["M9", 118.936, 242.010], ["M9", 118.936, 243.610], ["M9", 118.936, 245.210], ["M9", 118.936, 246.810], ["M9", 118.936, 248.410], ["M9", 227.584, 234.010], ["M9", 227.584, 235.610], ["M9", 227.584, 237.210], ["M9", 227.584, 238.810], ["M9", 227.584, 240.410], ["M9", 227.584, 242.010], ["M9", 227.584, 243.610], ["M9", 227.584, 245.210], ["M9", 227.584, 246.810], ["M9", 227.584, 248.410], ["M9", 222.184, 234.010], ["M9", 222.184, 235.610], ["M9", 222.184, 237.210], ["M9", 222.184, 238.810], ["M9", 222.184, 240.410], ["M9", 222.184, 242.010], ["M9", 222.184, 243.610], ["M9", 222.184, 245.210], ["M9", 222.184, 246.810], ["M9", 222.184, 248.410], ["M9", 216.784, 234.010], ["M9", 216.784, 235.610], ["M9", 216.784, 237.210], ["M9", 216.784, 238.810], ["M9", 216.784, 240.410], ["M9", 216.784, 242.010], ["M9", 216.784, 243.610], ["M9", 216.784, 245.210], ["M9", 216.784, 246.810], ["M9", 216.784, 248.410], ["M9", 325.432, 234.010], ["M9", 325.432, 235.610], ["M9", 325.432, 237.210], ["M9", 325.432, 238.810], ["M9", 325.432, 240.410], ["M9", 325.432, 242.010], ["M9", 325.432, 243.610], ["M9", 325.432, 245.210], ["M9", 325.432, 246.810], ["M9", 325.432, 248.410], ["M9", 320.032, 234.010], ["M9", 320.032, 235.610], ["M9", 320.032, 237.210], ["M9", 320.032, 238.810], ["M9", 320.032, 240.410], ["M9", 320.032, 242.010], ["M9", 320.032, 243.610], ["M9", 320.032, 245.210], ["M9", 320.032, 246.810], ["M9", 320.032, 248.410], ["M9", 428.032, 234.010], ["M9", 428.032, 235.610], ["M9", 428.032, 237.210], ["M9", 428.032, 238.810], ["M9", 428.032, 240.410], ["M9", 428.032, 242.010], ["M9", 428.032, 243.610], ["M9", 428.032, 245.210], ["M9", 428.032, 246.810], ["M9", 428.032, 248.410], ["M9", 422.632, 234.010], ["M9", 422.632, 235.610], ["M9", 422.632, 237.210], ["M9", 422.632, 238.810], ["M9", 422.632, 240.410], ["M9", 422.632, 242.010], ["M9", 422.632, 243.610], ["M9", 422.632, 245.210], ["M9", 422.632, 246.810], ["M9", 422.632, 248.410], ["M9", 417.232, 234.010], ["M9", 417.232, 235.610], ["M9", 417.232, 237.210], ["M9", 417.232, 238.810], ["M9", 417.232, 240.410], ["M9", 417.232, 242.010], ["M9", 417.232, 243.610], ["M9", 417.232, 245.210], ["M9", 417.232, 246.810], ["M9", 417.232, 248.410], ["M9", 525.880, 234.010], ["M9", 525.880, 235.610], ["M9", 525.880, 237.210], ["M9", 525.880, 238.810], ["M9", 525.880, 240.410], ["M9", 525.880, 242.010], ["M9", 525.880, 243.610], ["M9", 525.880, 245.210], ["M9", 525.880, 246.810], ["M9", 525.880, 248.410], ["M9", 520.480, 234.010], ["M9", 520.480, 235.610], ["M9", 520.480, 237.210], ["M9", 520.480, 238.810], ["M9", 520.480, 240.410], ["M9", 520.480, 242.010], ["M9", 520.480, 243.610], ["M9", 520.480, 245.210], ["M9", 520.480, 246.810], ["M9", 520.480, 248.410]]
