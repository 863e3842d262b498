# Bump feed points of lrc_engine, written by flow/engine/power.tcl
[power]
sources.VDD = [["M9", 8.400, 12.480], ["M9", 8.400, 14.480], ["M9", 8.400, 16.480], ["M9", 8.400, 18.480], ["M9", 8.400, 20.480], ["M9", 8.400, 22.480], ["M9", 8.400, 24.480], ["M9", 42.000, 12.480], ["M9", 42.000, 14.480], ["M9", 42.000, 16.480], ["M9", 42.000, 18.480], ["M9", 42.000, 20.480], ["M9", 42.000, 22.480], ["M9", 42.000, 24.480], ["M9", 75.600, 12.480], ["M9", 75.600, 14.480], ["M9", 75.600, 16.480], ["M9", 75.600, 18.480], ["M9", 75.600, 20.480], ["M9", 75.600, 22.480], ["M9", 75.600, 24.480], ["M9", 109.200, 12.480], ["M9", 109.200, 14.480], ["M9", 109.200, 16.480], ["M9", 109.200, 18.480], ["M9", 109.200, 20.480], ["M9", 109.200, 22.480], ["M9", 109.200, 24.480], ["M9", 142.800, 12.480], ["M9", 142.800, 14.480], ["M9", 142.800, 16.480], ["M9", 142.800, 18.480], ["M9", 142.800, 20.480], ["M9", 142.800, 22.480], ["M9", 142.800, 24.480], ["M9", 176.400, 12.480], ["M9", 176.400, 14.480], ["M9", 176.400, 16.480], ["M9", 176.400, 18.480], ["M9", 176.400, 20.480], ["M9", 176.400, 22.480], ["M9", 176.400, 24.480], ["M9", 210.000, 12.480], ["M9", 210.000, 14.480], ["M9", 210.000, 16.480], ["M9", 210.000, 18.480], ["M9", 210.000, 20.480], ["M9", 210.000, 22.480], ["M9", 210.000, 24.480], ["M9", 243.600, 12.480], ["M9", 243.600, 14.480], ["M9", 243.600, 16.480], ["M9", 243.600, 18.480], ["M9", 243.600, 20.480], ["M9", 243.600, 22.480], ["M9", 243.600, 24.480], ["M9", 277.200, 12.480], ["M9", 277.200, 14.480], ["M9", 277.200, 16.480], ["M9", 277.200, 18.480], ["M9", 277.200, 20.480], ["M9", 277.200, 22.480], ["M9", 277.200, 24.480], ["M9", 310.800, 12.480], ["M9", 310.800, 14.480], ["M9", 310.800, 16.480], ["M9", 310.800, 18.480], ["M9", 310.800, 20.480], ["M9", 310.800, 22.480], ["M9", 310.800, 24.480], ["M9", 8.400, 49.440], ["M9", 8.400, 51.440], ["M9", 8.400, 53.440], ["M9", 8.400, 55.440], ["M9", 8.400, 57.440], ["M9", 8.400, 59.440], ["M9", 8.400, 61.440], ["M9", 42.000, 49.440], ["M9", 42.000, 51.440], ["M9", 42.000, 53.440], ["M9", 42.000, 55.440], ["M9", 42.000, 57.440], ["M9", 42.000, 59.440], ["M9", 42.000, 61.440], ["M9", 75.600, 49.440], ["M9", 75.600, 51.440], ["M9", 75.600, 53.440], ["M9", 75.600, 55.440], ["M9", 75.600, 57.440], ["M9", 75.600, 59.440], ["M9", 75.600, 61.440], ["M9", 109.200, 49.440], ["M9", 109.200, 51.440], ["M9", 109.200, 53.440], ["M9", 109.200, 55.440], ["M9", 109.200, 57.440], ["M9", 109.200, 59.440], ["M9", 109.200, 61.440], ["M9", 142.800, 49.440], ["M9", 142.800, 51.440], ["M9", 142.800, 53.440], ["M9", 142.800, 55.440], ["M9", 142.800, 57.440], ["M9", 142.800, 59.440], ["M9", 142.800, 61.440], ["M9", 176.400, 49.440], ["M9", 176.400, 51.440], ["M9", 176.400, 53.440], ["M9", 176.400, 55.440], ["M9", 176.400, 57.440], ["M9", 176.400, 59.440], ["M9", 176.400, 61.440], ["M9", 210.000, 49.440], ["M9", 210.000, 51.440], ["M9", 210.000, 53.440], ["M9", 210.000, 55.440], ["M9", 210.000, 57.440], ["M9", 210.000, 59.440], ["M9", 210.000, 61.440], ["M9", 243.600, 49.440], ["M9", 243.600, 51.440], ["M9", 243.600, 53.440], ["M9", 243.600, 55.440], ["M9", 243.600, 57.440], ["M9", 243.600, 59.440], ["M9", 243.600, 61.440], ["M9", 277.200, 49.440], ["M9", 277.200, 51.440], ["M9", 277.200, 53.440], ["M9", 277.200, 55.440], ["M9", 277.200, 57.440], ["M9", 277.200, 59.440], ["M9", 277.200, 61.440], ["M9", 310.800, 49.440], ["M9", 310.800, 51.440], ["M9", 310.800, 53.440], ["M9", 310.800, 55.440], ["M9", 310.800, 57.440], ["M9", 310.800, 59.440], ["M9", 310.800, 61.440], ["M9", 8.400, 86.400], ["M9", 8.400, 88.400], ["M9", 8.400, 90.400], ["M9", 8.400, 92.400], ["M9", 8.400, 94.400], ["M9", 8.400, 96.400], ["M9", 8.400, 98.400], ["M9", 42.000, 86.400], ["M9", 42.000, 88.400], ["M9", 42.000, 90.400], ["M9", 42.000, 92.400], ["M9", 42.000, 94.400], ["M9", 42.000, 96.400], ["M9", 42.000, 98.400], ["M9", 75.600, 86.400], ["M9", 75.600, 88.400], ["M9", 75.600, 90.400], ["M9", 75.600, 92.400], ["M9", 75.600, 94.400], ["M9", 75.600, 96.400], ["M9", 75.600, 98.400], ["M9", 109.200, 86.400], ["M9", 109.200, 88.400], ["M9", 109.200, 90.400], ["M9", 109.200, 92.400], ["M9", 109.200, 94.400], ["M9", 109.200, 96.400], ["M9", 109.200, 98.400], ["M9", 142.800, 86.400], ["M9", 142.800, 88.400], ["M9", 142.800, 90.400], ["M9", 142.800, 92.400], ["M9", 142.800, 94.400], ["M9", 142.800, 96.400], ["M9", 142.800, 98.400], ["M9", 176.400, 86.400], ["M9", 176.400, 88.400], ["M9", 176.400, 90.400], ["M9", 176.400, 92.400], ["M9", 176.400, 94.400], ["M9", 176.400, 96.400], ["M9", 176.400, 98.400], ["M9", 210.000, 86.400], ["M9", 210.000, 88.400], ["M9", 210.000, 90.400], ["M9", 210.000, 92.400], ["M9", 210.000, 94.400], ["M9", 210.000, 96.400], ["M9", 210.000, 98.400], ["M9", 243.600, 86.400], ["M9", 243.600, 88.400], ["M9", 243.600, 90.400], ["M9", 243.600, 92.400], ["M9", 243.600, 94.400], ["M9", 243.600, 96.400], ["M9", 243.600, 98.400], ["M9", 277.200, 86.400], ["M9", 277.200, 88.400], ["M9", 277.200, 90.400], ["M9", 277.200, 92.400], ["M9", 277.200, 94.400], ["M9", 277.200, 96.400], ["M9", 277.200, 98.400], ["M9", 310.800, 86.400], ["M9", 310.800, 88.400], ["M9", 310.800, 90.400], ["M9", 310.800, 92.400], ["M9", 310.800, 94.400], ["M9", 310.800, 96.400], ["M9", 310.800, 98.400], ["M9", 8.400, 123.360], ["M9", 8.400, 125.360], ["M9", 8.400, 127.360], ["M9", 8.400, 129.360], ["M9", 8.400, 131.360], ["M9", 8.400, 133.360], ["M9", 8.400, 135.360], ["M9", 42.000, 123.360], ["M9", 42.000, 125.360], ["M9", 42.000, 127.360], ["M9", 42.000, 129.360], ["M9", 42.000, 131.360], ["M9", 42.000, 133.360], ["M9", 42.000, 135.360], ["M9", 75.600, 123.360], ["M9", 75.600, 125.360], ["M9", 75.600, 127.360], ["M9", 75.600, 129.360], ["M9", 75.600, 131.360], ["M9", 75.600, 133.360], ["M9", 75.600, 135.360], ["M9", 109.200, 123.360], ["M9", 109.200, 125.360], ["M9", 109.200, 127.360], ["M9", 109.200, 129.360], ["M9", 109.200, 131.360], ["M9", 109.200, 133.360], ["M9", 109.200, 135.360], ["M9", 142.800, 123.360], ["M9", 142.800, 125.360], ["M9", 142.800, 127.360], ["M9", 142.800, 129.360], ["M9", 142.800, 131.360], ["M9", 142.800, 133.360], ["M9", 142.800, 135.360], ["M9", 176.400, 123.360], ["M9", 176.400, 125.360], ["M9", 176.400, 127.360], ["M9", 176.400, 129.360], ["M9", 176.400, 131.360], ["M9", 176.400, 133.360], ["M9", 176.400, 135.360], ["M9", 210.000, 123.360], ["M9", 210.000, 125.360], ["M9", 210.000, 127.360], ["M9", 210.000, 129.360], ["M9", 210.000, 131.360], ["M9", 210.000, 133.360], ["M9", 210.000, 135.360], ["M9", 243.600, 123.360], ["M9", 243.600, 125.360], ["M9", 243.600, 127.360], ["M9", 243.600, 129.360], ["M9", 243.600, 131.360], ["M9", 243.600, 133.360], ["M9", 243.600, 135.360], ["M9", 277.200, 123.360], ["M9", 277.200, 125.360], ["M9", 277.200, 127.360], ["M9", 277.200, 129.360], ["M9", 277.200, 131.360], ["M9", 277.200, 133.360], ["M9", 277.200, 135.360], ["M9", 310.800, 123.360], ["M9", 310.800, 125.360], ["M9", 310.800, 127.360], ["M9", 310.800, 129.360], ["M9", 310.800, 131.360], ["M9", 310.800, 133.360], ["M9", 310.800, 135.360], ["M9", 8.400, 160.320], ["M9", 8.400, 162.320], ["M9", 8.400, 164.320], ["M9", 8.400, 166.320], ["M9", 8.400, 168.320], ["M9", 8.400, 170.320], ["M9", 8.400, 172.320], ["M9", 42.000, 160.320], ["M9", 42.000, 162.320], ["M9", 42.000, 164.320], ["M9", 42.000, 166.320], ["M9", 42.000, 168.320], ["M9", 42.000, 170.320], ["M9", 42.000, 172.320], ["M9", 75.600, 160.320], ["M9", 75.600, 162.320], ["M9", 75.600, 164.320], ["M9", 75.600, 166.320], ["M9", 75.600, 168.320], ["M9", 75.600, 170.320], ["M9", 75.600, 172.320], ["M9", 109.200, 160.320], ["M9", 109.200, 162.320], ["M9", 109.200, 164.320], ["M9", 109.200, 166.320], ["M9", 109.200, 168.320], ["M9", 109.200, 170.320], ["M9", 109.200, 172.320], ["M9", 142.800, 160.320], ["M9", 142.800, 162.320], ["M9", 142.800, 164.320], ["M9", 142.800, 166.320], ["M9", 142.800, 168.320], ["M9", 142.800, 170.320], ["M9", 142.800, 172.320], ["M9", 176.400, 160.320], ["M9", 176.400, 162.320], ["M9", 176.400, 164.320], ["M9", 176.400, 166.320], ["M9", 176.400, 168.320], ["M9", 176.400, 170.320], ["M9", 176.400, 172.320], ["M9", 210.000, 160.320], ["M9", 210.000, 162.320], ["M9", 210.000, 164.320], ["M9", 210.000, 166.320], ["M9", 210.000, 168.320], ["M9", 210.000, 170.320], ["M9", 210.000, 172.320], ["M9", 243.600, 160.320], ["M9", 243.600, 162.320], ["M9", 243.600, 164.320], ["M9", 243.600, 166.320], ["M9", 243.600, 168.320], ["M9", 243.600, 170.320], ["M9", 243.600, 172.320], ["M9", 277.200, 160.320], ["M9", 277.200, 162.320], ["M9", 277.200, 164.320], ["M9", 277.200, 166.320], ["M9", 277.200, 168.320], ["M9", 277.200, 170.320], ["M9", 277.200, 172.320], ["M9", 310.800, 160.320], ["M9", 310.800, 162.320], ["M9", 310.800, 164.320], ["M9", 310.800, 166.320], ["M9", 310.800, 168.320], ["M9", 310.800, 170.320], ["M9", 310.800, 172.320], ["M9", 8.400, 197.280], ["M9", 8.400, 199.280], ["M9", 8.400, 201.280], ["M9", 8.400, 203.280], ["M9", 8.400, 205.280], ["M9", 8.400, 207.280], ["M9", 8.400, 209.280], ["M9", 42.000, 197.280], ["M9", 42.000, 199.280], ["M9", 42.000, 201.280], ["M9", 42.000, 203.280], ["M9", 42.000, 205.280], ["M9", 42.000, 207.280], ["M9", 42.000, 209.280], ["M9", 75.600, 197.280], ["M9", 75.600, 199.280], ["M9", 75.600, 201.280], ["M9", 75.600, 203.280], ["M9", 75.600, 205.280], ["M9", 75.600, 207.280], ["M9", 75.600, 209.280], ["M9", 109.200, 197.280], ["M9", 109.200, 199.280], ["M9", 109.200, 201.280], ["M9", 109.200, 203.280], ["M9", 109.200, 205.280], ["M9", 109.200, 207.280], ["M9", 109.200, 209.280], ["M9", 142.800, 197.280], ["M9", 142.800, 199.280], ["M9", 142.800, 201.280], ["M9", 142.800, 203.280], ["M9", 142.800, 205.280], ["M9", 142.800, 207.280], ["M9", 142.800, 209.280], ["M9", 176.400, 197.280], ["M9", 176.400, 199.280], ["M9", 176.400, 201.280], ["M9", 176.400, 203.280], ["M9", 176.400, 205.280], ["M9", 176.400, 207.280], ["M9", 176.400, 209.280], ["M9", 210.000, 197.280], ["M9", 210.000, 199.280], ["M9", 210.000, 201.280], ["M9", 210.000, 203.280], ["M9", 210.000, 205.280], ["M9", 210.000, 207.280], ["M9", 210.000, 209.280], ["M9", 243.600, 197.280], ["M9", 243.600, 199.280], ["M9", 243.600, 201.280], ["M9", 243.600, 203.280], ["M9", 243.600, 205.280], ["M9", 243.600, 207.280], ["M9", 243.600, 209.280], ["M9", 277.200, 197.280], ["M9", 277.200, 199.280], ["M9", 277.200, 201.280], ["M9", 277.200, 203.280], ["M9", 277.200, 205.280], ["M9", 277.200, 207.280], ["M9", 277.200, 209.280], ["M9", 310.800, 197.280], ["M9", 310.800, 199.280], ["M9", 310.800, 201.280], ["M9", 310.800, 203.280], ["M9", 310.800, 205.280], ["M9", 310.800, 207.280], ["M9", 310.800, 209.280]]
sources.VSS = [["M9", 25.200, 12.480], ["M9", 25.200, 14.480], ["M9", 25.200, 16.480], ["M9", 25.200, 18.480], ["M9", 25.200, 20.480], ["M9", 25.200, 22.480], ["M9", 25.200, 24.480], ["M9", 58.800, 12.480], ["M9", 58.800, 14.480], ["M9", 58.800, 16.480], ["M9", 58.800, 18.480], ["M9", 58.800, 20.480], ["M9", 58.800, 22.480], ["M9", 58.800, 24.480], ["M9", 92.400, 12.480], ["M9", 92.400, 14.480], ["M9", 92.400, 16.480], ["M9", 92.400, 18.480], ["M9", 92.400, 20.480], ["M9", 92.400, 22.480], ["M9", 92.400, 24.480], ["M9", 126.000, 12.480], ["M9", 126.000, 14.480], ["M9", 126.000, 16.480], ["M9", 126.000, 18.480], ["M9", 126.000, 20.480], ["M9", 126.000, 22.480], ["M9", 126.000, 24.480], ["M9", 159.600, 12.480], ["M9", 159.600, 14.480], ["M9", 159.600, 16.480], ["M9", 159.600, 18.480], ["M9", 159.600, 20.480], ["M9", 159.600, 22.480], ["M9", 159.600, 24.480], ["M9", 193.200, 12.480], ["M9", 193.200, 14.480], ["M9", 193.200, 16.480], ["M9", 193.200, 18.480], ["M9", 193.200, 20.480], ["M9", 193.200, 22.480], ["M9", 193.200, 24.480], ["M9", 226.800, 12.480], ["M9", 226.800, 14.480], ["M9", 226.800, 16.480], ["M9", 226.800, 18.480], ["M9", 226.800, 20.480], ["M9", 226.800, 22.480], ["M9", 226.800, 24.480], ["M9", 260.400, 12.480], ["M9", 260.400, 14.480], ["M9", 260.400, 16.480], ["M9", 260.400, 18.480], ["M9", 260.400, 20.480], ["M9", 260.400, 22.480], ["M9", 260.400, 24.480], ["M9", 294.000, 12.480], ["M9", 294.000, 14.480], ["M9", 294.000, 16.480], ["M9", 294.000, 18.480], ["M9", 294.000, 20.480], ["M9", 294.000, 22.480], ["M9", 294.000, 24.480], ["M9", 327.600, 12.480], ["M9", 327.600, 14.480], ["M9", 327.600, 16.480], ["M9", 327.600, 18.480], ["M9", 327.600, 20.480], ["M9", 327.600, 22.480], ["M9", 327.600, 24.480], ["M9", 25.200, 49.440], ["M9", 25.200, 51.440], ["M9", 25.200, 53.440], ["M9", 25.200, 55.440], ["M9", 25.200, 57.440], ["M9", 25.200, 59.440], ["M9", 25.200, 61.440], ["M9", 58.800, 49.440], ["M9", 58.800, 51.440], ["M9", 58.800, 53.440], ["M9", 58.800, 55.440], ["M9", 58.800, 57.440], ["M9", 58.800, 59.440], ["M9", 58.800, 61.440], ["M9", 92.400, 49.440], ["M9", 92.400, 51.440], ["M9", 92.400, 53.440], ["M9", 92.400, 55.440], ["M9", 92.400, 57.440], ["M9", 92.400, 59.440], ["M9", 92.400, 61.440], ["M9", 126.000, 49.440], ["M9", 126.000, 51.440], ["M9", 126.000, 53.440], ["M9", 126.000, 55.440], ["M9", 126.000, 57.440], ["M9", 126.000, 59.440], ["M9", 126.000, 61.440], ["M9", 159.600, 49.440], ["M9", 159.600, 51.440], ["M9", 159.600, 53.440], ["M9", 159.600, 55.440], ["M9", 159.600, 57.440], ["M9", 159.600, 59.440], ["M9", 159.600, 61.440], ["M9", 193.200, 49.440], ["M9", 193.200, 51.440], ["M9", 193.200, 53.440], ["M9", 193.200, 55.440], ["M9", 193.200, 57.440], ["M9", 193.200, 59.440], ["M9", 193.200, 61.440], ["M9", 226.800, 49.440], ["M9", 226.800, 51.440], ["M9", 226.800, 53.440], ["M9", 226.800, 55.440], ["M9", 226.800, 57.440], ["M9", 226.800, 59.440], ["M9", 226.800, 61.440], ["M9", 260.400, 49.440], ["M9", 260.400, 51.440], ["M9", 260.400, 53.440], ["M9", 260.400, 55.440], ["M9", 260.400, 57.440], ["M9", 260.400, 59.440], ["M9", 260.400, 61.440], ["M9", 294.000, 49.440], ["M9", 294.000, 51.440], ["M9", 294.000, 53.440], ["M9", 294.000, 55.440], ["M9", 294.000, 57.440], ["M9", 294.000, 59.440], ["M9", 294.000, 61.440], ["M9", 327.600, 49.440], ["M9", 327.600, 51.440], ["M9", 327.600, 53.440], ["M9", 327.600, 55.440], ["M9", 327.600, 57.440], ["M9", 327.600, 59.440], ["M9", 327.600, 61.440], ["M9", 25.200, 86.400], ["M9", 25.200, 88.400], ["M9", 25.200, 90.400], ["M9", 25.200, 92.400], ["M9", 25.200, 94.400], ["M9", 25.200, 96.400], ["M9", 25.200, 98.400], ["M9", 58.800, 86.400], ["M9", 58.800, 88.400], ["M9", 58.800, 90.400], ["M9", 58.800, 92.400], ["M9", 58.800, 94.400], ["M9", 58.800, 96.400], ["M9", 58.800, 98.400], ["M9", 92.400, 86.400], ["M9", 92.400, 88.400], ["M9", 92.400, 90.400], ["M9", 92.400, 92.400], ["M9", 92.400, 94.400], ["M9", 92.400, 96.400], ["M9", 92.400, 98.400], ["M9", 126.000, 86.400], ["M9", 126.000, 88.400], ["M9", 126.000, 90.400], ["M9", 126.000, 92.400], ["M9", 126.000, 94.400], ["M9", 126.000, 96.400], ["M9", 126.000, 98.400], ["M9", 159.600, 86.400], ["M9", 159.600, 88.400], ["M9", 159.600, 90.400], ["M9", 159.600, 92.400], ["M9", 159.600, 94.400], ["M9", 159.600, 96.400], ["M9", 159.600, 98.400], ["M9", 193.200, 86.400], ["M9", 193.200, 88.400], ["M9", 193.200, 90.400], ["M9", 193.200, 92.400], ["M9", 193.200, 94.400], ["M9", 193.200, 96.400], ["M9", 193.200, 98.400], ["M9", 226.800, 86.400], ["M9", 226.800, 88.400], ["M9", 226.800, 90.400], ["M9", 226.800, 92.400], ["M9", 226.800, 94.400], ["M9", 226.800, 96.400], ["M9", 226.800, 98.400], ["M9", 260.400, 86.400], ["M9", 260.400, 88.400], ["M9", 260.400, 90.400], ["M9", 260.400, 92.400], ["M9", 260.400, 94.400], ["M9", 260.400, 96.400], ["M9", 260.400, 98.400], ["M9", 294.000, 86.400], ["M9", 294.000, 88.400], ["M9", 294.000, 90.400], ["M9", 294.000, 92.400], ["M9", 294.000, 94.400], ["M9", 294.000, 96.400], ["M9", 294.000, 98.400], ["M9", 327.600, 86.400], ["M9", 327.600, 88.400], ["M9", 327.600, 90.400], ["M9", 327.600, 92.400], ["M9", 327.600, 94.400], ["M9", 327.600, 96.400], ["M9", 327.600, 98.400], ["M9", 25.200, 123.360], ["M9", 25.200, 125.360], ["M9", 25.200, 127.360], ["M9", 25.200, 129.360], ["M9", 25.200, 131.360], ["M9", 25.200, 133.360], ["M9", 25.200, 135.360], ["M9", 58.800, 123.360], ["M9", 58.800, 125.360], ["M9", 58.800, 127.360], ["M9", 58.800, 129.360], ["M9", 58.800, 131.360], ["M9", 58.800, 133.360], ["M9", 58.800, 135.360], ["M9", 92.400, 123.360], ["M9", 92.400, 125.360], ["M9", 92.400, 127.360], ["M9", 92.400, 129.360], ["M9", 92.400, 131.360], ["M9", 92.400, 133.360], ["M9", 92.400, 135.360], ["M9", 126.000, 123.360], ["M9", 126.000, 125.360], ["M9", 126.000, 127.360], ["M9", 126.000, 129.360], ["M9", 126.000, 131.360], ["M9", 126.000, 133.360], ["M9", 126.000, 135.360], ["M9", 159.600, 123.360], ["M9", 159.600, 125.360], ["M9", 159.600, 127.360], ["M9", 159.600, 129.360], ["M9", 159.600, 131.360], ["M9", 159.600, 133.360], ["M9", 159.600, 135.360], ["M9", 193.200, 123.360], ["M9", 193.200, 125.360], ["M9", 193.200, 127.360], ["M9", 193.200, 129.360], ["M9", 193.200, 131.360], ["M9", 193.200, 133.360], ["M9", 193.200, 135.360], ["M9", 226.800, 123.360], ["M9", 226.800, 125.360], ["M9", 226.800, 127.360], ["M9", 226.800, 129.360], ["M9", 226.800, 131.360], ["M9", 226.800, 133.360], ["M9", 226.800, 135.360], ["M9", 260.400, 123.360], ["M9", 260.400, 125.360], ["M9", 260.400, 127.360], ["M9", 260.400, 129.360], ["M9", 260.400, 131.360], ["M9", 260.400, 133.360], ["M9", 260.400, 135.360], ["M9", 294.000, 123.360], ["M9", 294.000, 125.360], ["M9", 294.000, 127.360], ["M9", 294.000, 129.360], ["M9", 294.000, 131.360], ["M9", 294.000, 133.360], ["M9", 294.000, 135.360], ["M9", 327.600, 123.360], ["M9", 327.600, 125.360], ["M9", 327.600, 127.360], ["M9", 327.600, 129.360], ["M9", 327.600, 131.360], ["M9", 327.600, 133.360], ["M9", 327.600, 135.360], ["M9", 25.200, 160.320], ["M9", 25.200, 162.320], ["M9", 25.200, 164.320], ["M9", 25.200, 166.320], ["M9", 25.200, 168.320], ["M9", 25.200, 170.320], ["M9", 25.200, 172.320], ["M9", 58.800, 160.320], ["M9", 58.800, 162.320], ["M9", 58.800, 164.320], ["M9", 58.800, 166.320], ["M9", 58.800, 168.320], ["M9", 58.800, 170.320], ["M9", 58.800, 172.320], ["M9", 92.400, 160.320], ["M9", 92.400, 162.320], ["M9", 92.400, 164.320], ["M9", 92.400, 166.320], ["M9", 92.400, 168.320], ["M9", 92.400, 170.320], ["M9", 92.400, 172.320], ["M9", 126.000, 160.320], ["M9", 126.000, 162.320], ["M9", 126.000, 164.320], ["M9", 126.000, 166.320], ["M9", 126.000, 168.320], ["M9", 126.000, 170.320], ["M9", 126.000, 172.320], ["M9", 159.600, 160.320], ["M9", 159.600, 162.320], ["M9", 159.600, 164.320], ["M9", 159.600, 166.320], ["M9", 159.600, 168.320], ["M9", 159.600, 170.320], ["M9", 159.600, 172.320], ["M9", 193.200, 160.320], ["M9", 193.200, 162.320], ["M9", 193.200, 164.320], ["M9", 193.200, 166.320], ["M9", 193.200, 168.320], ["M9", 193.200, 170.320], ["M9", 193.200, 172.320], ["M9", 226.800, 160.320], ["M9", 226.800, 162.320], ["M9", 226.800, 164.320], ["M9", 226.800, 166.320], ["M9", 226.800, 168.320], ["M9", 226.800, 170.320], ["M9", 226.800, 172.320], ["M9", 260.400, 160.320], ["M9", 260.400, 162.320], ["M9", 260.400, 164.320], ["M9", 260.400, 166.320], ["M9", 260.400, 168.320], ["M9", 260.400, 170.320], ["M9", 260.400, 172.320], ["M9", 294.000, 160.320], ["M9", 294.000, 162.320], ["M9", 294.000, 164.320], ["M9", 294.000, 166.320], ["M9", 294.000, 168.320], ["M9", 294.000, 170.320], ["M9", 294.000, 172.320], ["M9", 327.600, 160.320], ["M9", 327.600, 162.320], ["M9", 327.600, 164.320], ["M9", 327.600, 166.320], ["M9", 327.600, 168.320], ["M9", 327.600, 170.320], ["M9", 327.600, 172.320], ["M9", 25.200, 197.280], ["M9", 25.200, 199.280], ["M9", 25.200, 201.280], ["M9", 25.200, 203.280], ["M9", 25.200, 205.280], ["M9", 25.200, 207.280], ["M9", 25.200, 209.280], ["M9", 58.800, 197.280], ["M9", 58.800, 199.280], ["M9", 58.800, 201.280], ["M9", 58.800, 203.280], ["M9", 58.800, 205.280], ["M9", 58.800, 207.280], ["M9", 58.800, 209.280], ["M9", 92.400, 197.280], ["M9", 92.400, 199.280], ["M9", 92.400, 201.280], ["M9", 92.400, 203.280], ["M9", 92.400, 205.280], ["M9", 92.400, 207.280], ["M9", 92.400, 209.280], ["M9", 126.000, 197.280], ["M9", 126.000, 199.280], ["M9", 126.000, 201.280], ["M9", 126.000, 203.280], ["M9", 126.000, 205.280], ["M9", 126.000, 207.280], ["M9", 126.000, 209.280], ["M9", 159.600, 197.280], ["M9", 159.600, 199.280], ["M9", 159.600, 201.280], ["M9", 159.600, 203.280], ["M9", 159.600, 205.280], ["M9", 159.600, 207.280], ["M9", 159.600, 209.280], ["M9", 193.200, 197.280], ["M9", 193.200, 199.280], ["M9", 193.200, 201.280], ["M9", 193.200, 203.280], ["M9", 193.200, 205.280], ["M9", 193.200, 207.280], ["M9", 193.200, 209.280], ["M9", 226.800, 197.280], ["M9", 226.800, 199.280], ["M9", 226.800, 201.280], ["M9", 226.800, 203.280], ["M9", 226.800, 205.280], ["M9", 226.800, 207.280], ["M9", 226.800, 209.280], ["M9", 260.400, 197.280], ["M9", 260.400, 199.280], ["M9", 260.400, 201.280], ["M9", 260.400, 203.280], ["M9", 260.400, 205.280], ["M9", 260.400, 207.280], ["M9", 260.400, 209.280], ["M9", 294.000, 197.280], ["M9", 294.000, 199.280], ["M9", 294.000, 201.280], ["M9", 294.000, 203.280], ["M9", 294.000, 205.280], ["M9", 294.000, 207.280], ["M9", 294.000, 209.280], ["M9", 327.600, 197.280], ["M9", 327.600, 199.280], ["M9", 327.600, 201.280], ["M9", 327.600, 203.280], ["M9", 327.600, 205.280], ["M9", 327.600, 207.280], ["M9", 327.600, 209.280]]
