# bump feed points, written by flow/top/pdn.tcl (make pdn-top)
[power]
sources.VDD = [
    ["M9", 28.496, 18.495],
    ["M9", 21.296, 18.495],
    ["M9", 93.296, 18.495],
    ["M9", 86.096, 18.495],
    ["M9", 78.896, 18.495],
    ["M9", 150.896, 18.495],
    ["M9", 143.696, 18.495],
    ["M9", 208.496, 18.495],
    ["M9", 201.296, 18.495],
    ["M9", 273.296, 18.495],
    ["M9", 266.096, 18.495],
    ["M9", 258.896, 18.495],
    ["M9", 330.896, 18.495],
    ["M9", 323.696, 18.495],
    ["M9", 388.496, 18.495],
    ["M9", 381.296, 18.495],
    ["M9", 453.296, 18.495],
    ["M9", 446.096, 18.495],
    ["M9", 438.896, 18.495],
    ["M9", 510.896, 18.495],
    ["M9", 503.696, 18.495],
    ["M9", 568.496, 18.495],
    ["M9", 561.296, 18.495],
    ["M9", 633.296, 18.495],
    ["M9", 626.096, 18.495],
    ["M9", 618.896, 18.495],
    ["M9", 690.896, 18.495],
    ["M9", 683.696, 18.495],
    ["M9", 748.496, 18.495],
    ["M9", 741.296, 18.495],
    ["M9", 813.296, 18.495],
    ["M9", 806.096, 18.495],
    ["M9", 798.896, 18.495],
    ["M9", 870.896, 18.495],
    ["M9", 863.696, 18.495],
    ["M9", 57.296, 48.495],
    ["M9", 50.096, 48.495],
    ["M9", 122.096, 48.495],
    ["M9", 114.896, 48.495],
    ["M9", 107.696, 48.495],
    ["M9", 179.696, 48.495],
    ["M9", 172.496, 48.495],
    ["M9", 237.296, 48.495],
    ["M9", 230.096, 48.495],
    ["M9", 302.096, 48.495],
    ["M9", 294.896, 48.495],
    ["M9", 287.696, 48.495],
    ["M9", 359.696, 48.495],
    ["M9", 352.496, 48.495],
    ["M9", 417.296, 48.495],
    ["M9", 410.096, 48.495],
    ["M9", 482.096, 48.495],
    ["M9", 474.896, 48.495],
    ["M9", 467.696, 48.495],
    ["M9", 539.696, 48.495],
    ["M9", 532.496, 48.495],
    ["M9", 597.296, 48.495],
    ["M9", 590.096, 48.495],
    ["M9", 662.096, 48.495],
    ["M9", 654.896, 48.495],
    ["M9", 647.696, 48.495],
    ["M9", 719.696, 48.495],
    ["M9", 712.496, 48.495],
    ["M9", 777.296, 48.495],
    ["M9", 770.096, 48.495],
    ["M9", 842.096, 48.495],
    ["M9", 834.896, 48.495],
    ["M9", 827.696, 48.495],
    ["M9", 899.696, 48.495],
    ["M9", 892.496, 48.495],
    ["M9", 28.496, 78.495],
    ["M9", 21.296, 78.495],
    ["M9", 93.296, 78.495],
    ["M9", 86.096, 78.495],
    ["M9", 78.896, 78.495],
    ["M9", 150.896, 78.495],
    ["M9", 143.696, 78.495],
    ["M9", 208.496, 78.495],
    ["M9", 201.296, 78.495],
    ["M9", 273.296, 78.495],
    ["M9", 266.096, 78.495],
    ["M9", 258.896, 78.495],
    ["M9", 330.896, 78.495],
    ["M9", 323.696, 78.495],
    ["M9", 388.496, 78.495],
    ["M9", 381.296, 78.495],
    ["M9", 453.296, 78.495],
    ["M9", 446.096, 78.495],
    ["M9", 438.896, 78.495],
    ["M9", 510.896, 78.495],
    ["M9", 503.696, 78.495],
    ["M9", 568.496, 78.495],
    ["M9", 561.296, 78.495],
    ["M9", 633.296, 78.495],
    ["M9", 626.096, 78.495],
    ["M9", 618.896, 78.495],
    ["M9", 690.896, 78.495],
    ["M9", 683.696, 78.495],
    ["M9", 748.496, 78.495],
    ["M9", 741.296, 78.495],
    ["M9", 813.296, 78.495],
    ["M9", 806.096, 78.495],
    ["M9", 798.896, 78.495],
    ["M9", 870.896, 78.495],
    ["M9", 863.696, 78.495],
    ["M9", 57.296, 108.495],
    ["M9", 50.096, 108.495],
    ["M9", 122.096, 108.495],
    ["M9", 114.896, 108.495],
    ["M9", 107.696, 108.495],
    ["M9", 179.696, 108.495],
    ["M9", 172.496, 108.495],
    ["M9", 237.296, 108.495],
    ["M9", 230.096, 108.495],
    ["M9", 302.096, 108.495],
    ["M9", 294.896, 108.495],
    ["M9", 287.696, 108.495],
    ["M9", 359.696, 108.495],
    ["M9", 352.496, 108.495],
    ["M9", 417.296, 108.495],
    ["M9", 410.096, 108.495],
    ["M9", 482.096, 108.495],
    ["M9", 474.896, 108.495],
    ["M9", 467.696, 108.495],
    ["M9", 539.696, 108.495],
    ["M9", 532.496, 108.495],
    ["M9", 597.296, 108.495],
    ["M9", 590.096, 108.495],
    ["M9", 662.096, 108.495],
    ["M9", 654.896, 108.495],
    ["M9", 647.696, 108.495],
    ["M9", 719.696, 108.495],
    ["M9", 712.496, 108.495],
    ["M9", 777.296, 108.495],
    ["M9", 770.096, 108.495],
    ["M9", 842.096, 108.495],
    ["M9", 834.896, 108.495],
    ["M9", 827.696, 108.495],
    ["M9", 899.696, 108.495],
    ["M9", 892.496, 108.495],
    ["M9", 28.496, 138.495],
    ["M9", 21.296, 138.495],
    ["M9", 93.296, 138.495],
    ["M9", 86.096, 138.495],
    ["M9", 78.896, 138.495],
    ["M9", 150.896, 138.495],
    ["M9", 143.696, 138.495],
    ["M9", 208.496, 138.495],
    ["M9", 201.296, 138.495],
    ["M9", 273.296, 138.495],
    ["M9", 266.096, 138.495],
    ["M9", 258.896, 138.495],
    ["M9", 330.896, 138.495],
    ["M9", 323.696, 138.495],
    ["M9", 388.496, 138.495],
    ["M9", 381.296, 138.495],
    ["M9", 453.296, 138.495],
    ["M9", 446.096, 138.495],
    ["M9", 438.896, 138.495],
    ["M9", 510.896, 138.495],
    ["M9", 503.696, 138.495],
    ["M9", 568.496, 138.495],
    ["M9", 561.296, 138.495],
    ["M9", 633.296, 138.495],
    ["M9", 626.096, 138.495],
    ["M9", 618.896, 138.495],
    ["M9", 690.896, 138.495],
    ["M9", 683.696, 138.495],
    ["M9", 748.496, 138.495],
    ["M9", 741.296, 138.495],
    ["M9", 813.296, 138.495],
    ["M9", 806.096, 138.495],
    ["M9", 798.896, 138.495],
    ["M9", 870.896, 138.495],
    ["M9", 863.696, 138.495],
    ["M9", 57.296, 168.495],
    ["M9", 50.096, 168.495],
    ["M9", 122.096, 168.495],
    ["M9", 114.896, 168.495],
    ["M9", 107.696, 168.495],
    ["M9", 179.696, 168.495],
    ["M9", 172.496, 168.495],
    ["M9", 237.296, 168.495],
    ["M9", 230.096, 168.495],
    ["M9", 302.096, 168.495],
    ["M9", 294.896, 168.495],
    ["M9", 287.696, 168.495],
    ["M9", 359.696, 168.495],
    ["M9", 352.496, 168.495],
    ["M9", 417.296, 168.495],
    ["M9", 410.096, 168.495],
    ["M9", 482.096, 168.495],
    ["M9", 474.896, 168.495],
    ["M9", 467.696, 168.495],
    ["M9", 539.696, 168.495],
    ["M9", 532.496, 168.495],
    ["M9", 597.296, 168.495],
    ["M9", 590.096, 168.495],
    ["M9", 662.096, 168.495],
    ["M9", 654.896, 168.495],
    ["M9", 647.696, 168.495],
    ["M9", 719.696, 168.495],
    ["M9", 712.496, 168.495],
    ["M9", 777.296, 168.495],
    ["M9", 770.096, 168.495],
    ["M9", 842.096, 168.495],
    ["M9", 834.896, 168.495],
    ["M9", 827.696, 168.495],
    ["M9", 899.696, 168.495],
    ["M9", 892.496, 168.495],
    ["M9", 28.496, 198.495],
    ["M9", 21.296, 198.495],
    ["M9", 93.296, 198.495],
    ["M9", 86.096, 198.495],
    ["M9", 78.896, 198.495],
    ["M9", 150.896, 198.495],
    ["M9", 143.696, 198.495],
    ["M9", 208.496, 198.495],
    ["M9", 201.296, 198.495],
    ["M9", 273.296, 198.495],
    ["M9", 266.096, 198.495],
    ["M9", 258.896, 198.495],
    ["M9", 330.896, 198.495],
    ["M9", 323.696, 198.495],
    ["M9", 388.496, 198.495],
    ["M9", 381.296, 198.495],
    ["M9", 453.296, 198.495],
    ["M9", 446.096, 198.495],
    ["M9", 438.896, 198.495],
    ["M9", 510.896, 198.495],
    ["M9", 503.696, 198.495],
    ["M9", 568.496, 198.495],
    ["M9", 561.296, 198.495],
    ["M9", 633.296, 198.495],
    ["M9", 626.096, 198.495],
    ["M9", 618.896, 198.495],
    ["M9", 57.296, 228.495],
    ["M9", 50.096, 228.495],
    ["M9", 122.096, 228.495],
    ["M9", 114.896, 228.495],
    ["M9", 107.696, 228.495],
    ["M9", 179.696, 228.495],
    ["M9", 172.496, 228.495],
    ["M9", 237.296, 228.495],
    ["M9", 230.096, 228.495],
    ["M9", 302.096, 228.495],
    ["M9", 294.896, 228.495],
    ["M9", 287.696, 228.495],
    ["M9", 359.696, 228.495],
    ["M9", 352.496, 228.495],
    ["M9", 417.296, 228.495],
    ["M9", 410.096, 228.495],
    ["M9", 482.096, 228.495],
    ["M9", 474.896, 228.495],
    ["M9", 467.696, 228.495],
    ["M9", 539.696, 228.495],
    ["M9", 532.496, 228.495],
    ["M9", 597.296, 228.495],
    ["M9", 590.096, 228.495],
    ["M9", 662.096, 228.495],
    ["M9", 654.896, 228.495],
    ["M9", 647.696, 228.495],
    ["M9", 28.496, 258.495],
    ["M9", 21.296, 258.495],
    ["M9", 93.296, 258.495],
    ["M9", 86.096, 258.495],
    ["M9", 78.896, 258.495],
    ["M9", 150.896, 258.495],
    ["M9", 143.696, 258.495],
    ["M9", 208.496, 258.495],
    ["M9", 201.296, 258.495],
    ["M9", 273.296, 258.495],
    ["M9", 266.096, 258.495],
    ["M9", 258.896, 258.495],
    ["M9", 330.896, 258.495],
    ["M9", 323.696, 258.495],
    ["M9", 388.496, 258.495],
    ["M9", 381.296, 258.495],
    ["M9", 453.296, 258.495],
    ["M9", 446.096, 258.495],
    ["M9", 438.896, 258.495],
    ["M9", 510.896, 258.495],
    ["M9", 503.696, 258.495],
    ["M9", 568.496, 258.495],
    ["M9", 561.296, 258.495],
    ["M9", 633.296, 258.495],
    ["M9", 626.096, 258.495],
    ["M9", 618.896, 258.495],
    ["M9", 57.296, 288.495],
    ["M9", 50.096, 288.495],
    ["M9", 122.096, 288.495],
    ["M9", 114.896, 288.495],
    ["M9", 107.696, 288.495],
    ["M9", 179.696, 288.495],
    ["M9", 172.496, 288.495],
    ["M9", 237.296, 288.495],
    ["M9", 230.096, 288.495],
    ["M9", 302.096, 288.495],
    ["M9", 294.896, 288.495],
    ["M9", 287.696, 288.495],
    ["M9", 359.696, 288.495],
    ["M9", 352.496, 288.495],
    ["M9", 417.296, 288.495],
    ["M9", 410.096, 288.495],
    ["M9", 482.096, 288.495],
    ["M9", 474.896, 288.495],
    ["M9", 467.696, 288.495],
    ["M9", 539.696, 288.495],
    ["M9", 532.496, 288.495],
    ["M9", 597.296, 288.495],
    ["M9", 590.096, 288.495],
    ["M9", 662.096, 288.495],
    ["M9", 654.896, 288.495],
    ["M9", 647.696, 288.495],
]
sources.VSS = [
    ["M9", 60.896, 18.495],
    ["M9", 53.696, 18.495],
    ["M9", 118.496, 18.495],
    ["M9", 111.296, 18.495],
    ["M9", 183.296, 18.495],
    ["M9", 176.096, 18.495],
    ["M9", 168.896, 18.495],
    ["M9", 240.896, 18.495],
    ["M9", 233.696, 18.495],
    ["M9", 298.496, 18.495],
    ["M9", 291.296, 18.495],
    ["M9", 363.296, 18.495],
    ["M9", 356.096, 18.495],
    ["M9", 348.896, 18.495],
    ["M9", 420.896, 18.495],
    ["M9", 413.696, 18.495],
    ["M9", 478.496, 18.495],
    ["M9", 471.296, 18.495],
    ["M9", 543.296, 18.495],
    ["M9", 536.096, 18.495],
    ["M9", 528.896, 18.495],
    ["M9", 600.896, 18.495],
    ["M9", 593.696, 18.495],
    ["M9", 658.496, 18.495],
    ["M9", 651.296, 18.495],
    ["M9", 723.296, 18.495],
    ["M9", 716.096, 18.495],
    ["M9", 708.896, 18.495],
    ["M9", 780.896, 18.495],
    ["M9", 773.696, 18.495],
    ["M9", 838.496, 18.495],
    ["M9", 831.296, 18.495],
    ["M9", 903.296, 18.495],
    ["M9", 896.096, 18.495],
    ["M9", 888.896, 18.495],
    ["M9", 32.096, 48.495],
    ["M9", 24.896, 48.495],
    ["M9", 17.696, 48.495],
    ["M9", 89.696, 48.495],
    ["M9", 82.496, 48.495],
    ["M9", 147.296, 48.495],
    ["M9", 140.096, 48.495],
    ["M9", 212.096, 48.495],
    ["M9", 204.896, 48.495],
    ["M9", 197.696, 48.495],
    ["M9", 269.696, 48.495],
    ["M9", 262.496, 48.495],
    ["M9", 327.296, 48.495],
    ["M9", 320.096, 48.495],
    ["M9", 392.096, 48.495],
    ["M9", 384.896, 48.495],
    ["M9", 377.696, 48.495],
    ["M9", 449.696, 48.495],
    ["M9", 442.496, 48.495],
    ["M9", 507.296, 48.495],
    ["M9", 500.096, 48.495],
    ["M9", 572.096, 48.495],
    ["M9", 564.896, 48.495],
    ["M9", 557.696, 48.495],
    ["M9", 629.696, 48.495],
    ["M9", 622.496, 48.495],
    ["M9", 687.296, 48.495],
    ["M9", 680.096, 48.495],
    ["M9", 752.096, 48.495],
    ["M9", 744.896, 48.495],
    ["M9", 737.696, 48.495],
    ["M9", 809.696, 48.495],
    ["M9", 802.496, 48.495],
    ["M9", 867.296, 48.495],
    ["M9", 860.096, 48.495],
    ["M9", 60.896, 78.495],
    ["M9", 53.696, 78.495],
    ["M9", 118.496, 78.495],
    ["M9", 111.296, 78.495],
    ["M9", 183.296, 78.495],
    ["M9", 176.096, 78.495],
    ["M9", 168.896, 78.495],
    ["M9", 240.896, 78.495],
    ["M9", 233.696, 78.495],
    ["M9", 298.496, 78.495],
    ["M9", 291.296, 78.495],
    ["M9", 363.296, 78.495],
    ["M9", 356.096, 78.495],
    ["M9", 348.896, 78.495],
    ["M9", 420.896, 78.495],
    ["M9", 413.696, 78.495],
    ["M9", 478.496, 78.495],
    ["M9", 471.296, 78.495],
    ["M9", 543.296, 78.495],
    ["M9", 536.096, 78.495],
    ["M9", 528.896, 78.495],
    ["M9", 600.896, 78.495],
    ["M9", 593.696, 78.495],
    ["M9", 658.496, 78.495],
    ["M9", 651.296, 78.495],
    ["M9", 723.296, 78.495],
    ["M9", 716.096, 78.495],
    ["M9", 708.896, 78.495],
    ["M9", 780.896, 78.495],
    ["M9", 773.696, 78.495],
    ["M9", 838.496, 78.495],
    ["M9", 831.296, 78.495],
    ["M9", 903.296, 78.495],
    ["M9", 896.096, 78.495],
    ["M9", 888.896, 78.495],
    ["M9", 32.096, 108.495],
    ["M9", 24.896, 108.495],
    ["M9", 17.696, 108.495],
    ["M9", 89.696, 108.495],
    ["M9", 82.496, 108.495],
    ["M9", 147.296, 108.495],
    ["M9", 140.096, 108.495],
    ["M9", 212.096, 108.495],
    ["M9", 204.896, 108.495],
    ["M9", 197.696, 108.495],
    ["M9", 269.696, 108.495],
    ["M9", 262.496, 108.495],
    ["M9", 327.296, 108.495],
    ["M9", 320.096, 108.495],
    ["M9", 392.096, 108.495],
    ["M9", 384.896, 108.495],
    ["M9", 377.696, 108.495],
    ["M9", 449.696, 108.495],
    ["M9", 442.496, 108.495],
    ["M9", 507.296, 108.495],
    ["M9", 500.096, 108.495],
    ["M9", 572.096, 108.495],
    ["M9", 564.896, 108.495],
    ["M9", 557.696, 108.495],
    ["M9", 629.696, 108.495],
    ["M9", 622.496, 108.495],
    ["M9", 687.296, 108.495],
    ["M9", 680.096, 108.495],
    ["M9", 752.096, 108.495],
    ["M9", 744.896, 108.495],
    ["M9", 737.696, 108.495],
    ["M9", 809.696, 108.495],
    ["M9", 802.496, 108.495],
    ["M9", 867.296, 108.495],
    ["M9", 860.096, 108.495],
    ["M9", 60.896, 138.495],
    ["M9", 53.696, 138.495],
    ["M9", 118.496, 138.495],
    ["M9", 111.296, 138.495],
    ["M9", 183.296, 138.495],
    ["M9", 176.096, 138.495],
    ["M9", 168.896, 138.495],
    ["M9", 240.896, 138.495],
    ["M9", 233.696, 138.495],
    ["M9", 298.496, 138.495],
    ["M9", 291.296, 138.495],
    ["M9", 363.296, 138.495],
    ["M9", 356.096, 138.495],
    ["M9", 348.896, 138.495],
    ["M9", 420.896, 138.495],
    ["M9", 413.696, 138.495],
    ["M9", 478.496, 138.495],
    ["M9", 471.296, 138.495],
    ["M9", 543.296, 138.495],
    ["M9", 536.096, 138.495],
    ["M9", 528.896, 138.495],
    ["M9", 600.896, 138.495],
    ["M9", 593.696, 138.495],
    ["M9", 658.496, 138.495],
    ["M9", 651.296, 138.495],
    ["M9", 723.296, 138.495],
    ["M9", 716.096, 138.495],
    ["M9", 708.896, 138.495],
    ["M9", 780.896, 138.495],
    ["M9", 773.696, 138.495],
    ["M9", 838.496, 138.495],
    ["M9", 831.296, 138.495],
    ["M9", 903.296, 138.495],
    ["M9", 896.096, 138.495],
    ["M9", 888.896, 138.495],
    ["M9", 32.096, 168.495],
    ["M9", 24.896, 168.495],
    ["M9", 17.696, 168.495],
    ["M9", 89.696, 168.495],
    ["M9", 82.496, 168.495],
    ["M9", 147.296, 168.495],
    ["M9", 140.096, 168.495],
    ["M9", 212.096, 168.495],
    ["M9", 204.896, 168.495],
    ["M9", 197.696, 168.495],
    ["M9", 269.696, 168.495],
    ["M9", 262.496, 168.495],
    ["M9", 327.296, 168.495],
    ["M9", 320.096, 168.495],
    ["M9", 392.096, 168.495],
    ["M9", 384.896, 168.495],
    ["M9", 377.696, 168.495],
    ["M9", 449.696, 168.495],
    ["M9", 442.496, 168.495],
    ["M9", 507.296, 168.495],
    ["M9", 500.096, 168.495],
    ["M9", 572.096, 168.495],
    ["M9", 564.896, 168.495],
    ["M9", 557.696, 168.495],
    ["M9", 629.696, 168.495],
    ["M9", 622.496, 168.495],
    ["M9", 687.296, 168.495],
    ["M9", 680.096, 168.495],
    ["M9", 752.096, 168.495],
    ["M9", 744.896, 168.495],
    ["M9", 737.696, 168.495],
    ["M9", 809.696, 168.495],
    ["M9", 802.496, 168.495],
    ["M9", 867.296, 168.495],
    ["M9", 860.096, 168.495],
    ["M9", 60.896, 198.495],
    ["M9", 53.696, 198.495],
    ["M9", 118.496, 198.495],
    ["M9", 111.296, 198.495],
    ["M9", 183.296, 198.495],
    ["M9", 176.096, 198.495],
    ["M9", 168.896, 198.495],
    ["M9", 240.896, 198.495],
    ["M9", 233.696, 198.495],
    ["M9", 298.496, 198.495],
    ["M9", 291.296, 198.495],
    ["M9", 363.296, 198.495],
    ["M9", 356.096, 198.495],
    ["M9", 348.896, 198.495],
    ["M9", 420.896, 198.495],
    ["M9", 413.696, 198.495],
    ["M9", 478.496, 198.495],
    ["M9", 471.296, 198.495],
    ["M9", 543.296, 198.495],
    ["M9", 536.096, 198.495],
    ["M9", 528.896, 198.495],
    ["M9", 600.896, 198.495],
    ["M9", 593.696, 198.495],
    ["M9", 658.496, 198.495],
    ["M9", 651.296, 198.495],
    ["M9", 32.096, 228.495],
    ["M9", 24.896, 228.495],
    ["M9", 17.696, 228.495],
    ["M9", 89.696, 228.495],
    ["M9", 82.496, 228.495],
    ["M9", 147.296, 228.495],
    ["M9", 140.096, 228.495],
    ["M9", 212.096, 228.495],
    ["M9", 204.896, 228.495],
    ["M9", 197.696, 228.495],
    ["M9", 269.696, 228.495],
    ["M9", 262.496, 228.495],
    ["M9", 327.296, 228.495],
    ["M9", 320.096, 228.495],
    ["M9", 392.096, 228.495],
    ["M9", 384.896, 228.495],
    ["M9", 377.696, 228.495],
    ["M9", 449.696, 228.495],
    ["M9", 442.496, 228.495],
    ["M9", 507.296, 228.495],
    ["M9", 500.096, 228.495],
    ["M9", 572.096, 228.495],
    ["M9", 564.896, 228.495],
    ["M9", 557.696, 228.495],
    ["M9", 629.696, 228.495],
    ["M9", 622.496, 228.495],
    ["M9", 60.896, 258.495],
    ["M9", 53.696, 258.495],
    ["M9", 118.496, 258.495],
    ["M9", 111.296, 258.495],
    ["M9", 183.296, 258.495],
    ["M9", 176.096, 258.495],
    ["M9", 168.896, 258.495],
    ["M9", 240.896, 258.495],
    ["M9", 233.696, 258.495],
    ["M9", 298.496, 258.495],
    ["M9", 291.296, 258.495],
    ["M9", 363.296, 258.495],
    ["M9", 356.096, 258.495],
    ["M9", 348.896, 258.495],
    ["M9", 420.896, 258.495],
    ["M9", 413.696, 258.495],
    ["M9", 478.496, 258.495],
    ["M9", 471.296, 258.495],
    ["M9", 543.296, 258.495],
    ["M9", 536.096, 258.495],
    ["M9", 528.896, 258.495],
    ["M9", 600.896, 258.495],
    ["M9", 593.696, 258.495],
    ["M9", 658.496, 258.495],
    ["M9", 651.296, 258.495],
    ["M9", 32.096, 288.495],
    ["M9", 24.896, 288.495],
    ["M9", 17.696, 288.495],
    ["M9", 89.696, 288.495],
    ["M9", 82.496, 288.495],
    ["M9", 147.296, 288.495],
    ["M9", 140.096, 288.495],
    ["M9", 212.096, 288.495],
    ["M9", 204.896, 288.495],
    ["M9", 197.696, 288.495],
    ["M9", 269.696, 288.495],
    ["M9", 262.496, 288.495],
    ["M9", 327.296, 288.495],
    ["M9", 320.096, 288.495],
    ["M9", 392.096, 288.495],
    ["M9", 384.896, 288.495],
    ["M9", 377.696, 288.495],
    ["M9", 449.696, 288.495],
    ["M9", 442.496, 288.495],
    ["M9", 507.296, 288.495],
    ["M9", 500.096, 288.495],
    ["M9", 572.096, 288.495],
    ["M9", 564.896, 288.495],
    ["M9", 557.696, 288.495],
    ["M9", 629.696, 288.495],
    ["M9", 622.496, 288.495],
]
