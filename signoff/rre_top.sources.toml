# bump feed points, written by flow/top/pdn.tcl (make pdn-top)
[power]
sources.VDD = [
    ["M9", 28.190, 28.740],
    ["M9", 20.990, 28.740],
    ["M9", 92.990, 28.740],
    ["M9", 85.790, 28.740],
    ["M9", 78.590, 28.740],
    ["M9", 150.590, 28.740],
    ["M9", 143.390, 28.740],
    ["M9", 208.190, 28.740],
    ["M9", 200.990, 28.740],
    ["M9", 272.990, 28.740],
    ["M9", 265.790, 28.740],
    ["M9", 258.590, 28.740],
    ["M9", 330.590, 28.740],
    ["M9", 323.390, 28.740],
    ["M9", 388.190, 28.740],
    ["M9", 380.990, 28.740],
    ["M9", 452.990, 28.740],
    ["M9", 445.790, 28.740],
    ["M9", 438.590, 28.740],
    ["M9", 510.590, 28.740],
    ["M9", 503.390, 28.740],
    ["M9", 568.190, 28.740],
    ["M9", 560.990, 28.740],
    ["M9", 632.990, 28.740],
    ["M9", 625.790, 28.740],
    ["M9", 618.590, 28.740],
    ["M9", 690.590, 28.740],
    ["M9", 683.390, 28.740],
    ["M9", 748.190, 28.740],
    ["M9", 740.990, 28.740],
    ["M9", 812.990, 28.740],
    ["M9", 805.790, 28.740],
    ["M9", 798.590, 28.740],
    ["M9", 870.590, 28.740],
    ["M9", 863.390, 28.740],
    ["M9", 928.190, 28.740],
    ["M9", 920.990, 28.740],
    ["M9", 992.990, 28.740],
    ["M9", 985.790, 28.740],
    ["M9", 978.590, 28.740],
    ["M9", 1050.590, 28.740],
    ["M9", 1043.390, 28.740],
    ["M9", 64.190, 58.740],
    ["M9", 56.990, 58.740],
    ["M9", 49.790, 58.740],
    ["M9", 121.790, 58.740],
    ["M9", 114.590, 58.740],
    ["M9", 179.390, 58.740],
    ["M9", 172.190, 58.740],
    ["M9", 244.190, 58.740],
    ["M9", 236.990, 58.740],
    ["M9", 229.790, 58.740],
    ["M9", 301.790, 58.740],
    ["M9", 294.590, 58.740],
    ["M9", 359.390, 58.740],
    ["M9", 352.190, 58.740],
    ["M9", 424.190, 58.740],
    ["M9", 416.990, 58.740],
    ["M9", 409.790, 58.740],
    ["M9", 481.790, 58.740],
    ["M9", 474.590, 58.740],
    ["M9", 539.390, 58.740],
    ["M9", 532.190, 58.740],
    ["M9", 604.190, 58.740],
    ["M9", 596.990, 58.740],
    ["M9", 589.790, 58.740],
    ["M9", 661.790, 58.740],
    ["M9", 654.590, 58.740],
    ["M9", 719.390, 58.740],
    ["M9", 712.190, 58.740],
    ["M9", 784.190, 58.740],
    ["M9", 776.990, 58.740],
    ["M9", 769.790, 58.740],
    ["M9", 841.790, 58.740],
    ["M9", 834.590, 58.740],
    ["M9", 899.390, 58.740],
    ["M9", 892.190, 58.740],
    ["M9", 964.190, 58.740],
    ["M9", 956.990, 58.740],
    ["M9", 949.790, 58.740],
    ["M9", 1021.790, 58.740],
    ["M9", 1014.590, 58.740],
    ["M9", 28.190, 88.740],
    ["M9", 20.990, 88.740],
    ["M9", 92.990, 88.740],
    ["M9", 85.790, 88.740],
    ["M9", 78.590, 88.740],
    ["M9", 150.590, 88.740],
    ["M9", 143.390, 88.740],
    ["M9", 208.190, 88.740],
    ["M9", 200.990, 88.740],
    ["M9", 272.990, 88.740],
    ["M9", 265.790, 88.740],
    ["M9", 258.590, 88.740],
    ["M9", 330.590, 88.740],
    ["M9", 323.390, 88.740],
    ["M9", 388.190, 88.740],
    ["M9", 380.990, 88.740],
    ["M9", 452.990, 88.740],
    ["M9", 445.790, 88.740],
    ["M9", 438.590, 88.740],
    ["M9", 510.590, 88.740],
    ["M9", 503.390, 88.740],
    ["M9", 568.190, 88.740],
    ["M9", 560.990, 88.740],
    ["M9", 632.990, 88.740],
    ["M9", 625.790, 88.740],
    ["M9", 618.590, 88.740],
    ["M9", 690.590, 88.740],
    ["M9", 683.390, 88.740],
    ["M9", 748.190, 88.740],
    ["M9", 740.990, 88.740],
    ["M9", 812.990, 88.740],
    ["M9", 805.790, 88.740],
    ["M9", 798.590, 88.740],
    ["M9", 870.590, 88.740],
    ["M9", 863.390, 88.740],
    ["M9", 928.190, 88.740],
    ["M9", 920.990, 88.740],
    ["M9", 992.990, 88.740],
    ["M9", 985.790, 88.740],
    ["M9", 978.590, 88.740],
    ["M9", 1050.590, 88.740],
    ["M9", 1043.390, 88.740],
    ["M9", 64.190, 118.740],
    ["M9", 56.990, 118.740],
    ["M9", 49.790, 118.740],
    ["M9", 121.790, 118.740],
    ["M9", 114.590, 118.740],
    ["M9", 179.390, 118.740],
    ["M9", 172.190, 118.740],
    ["M9", 244.190, 118.740],
    ["M9", 236.990, 118.740],
    ["M9", 229.790, 118.740],
    ["M9", 301.790, 118.740],
    ["M9", 294.590, 118.740],
    ["M9", 359.390, 118.740],
    ["M9", 352.190, 118.740],
    ["M9", 424.190, 118.740],
    ["M9", 416.990, 118.740],
    ["M9", 409.790, 118.740],
    ["M9", 481.790, 118.740],
    ["M9", 474.590, 118.740],
    ["M9", 539.390, 118.740],
    ["M9", 532.190, 118.740],
    ["M9", 604.190, 118.740],
    ["M9", 596.990, 118.740],
    ["M9", 589.790, 118.740],
    ["M9", 661.790, 118.740],
    ["M9", 654.590, 118.740],
    ["M9", 719.390, 118.740],
    ["M9", 712.190, 118.740],
    ["M9", 784.190, 118.740],
    ["M9", 776.990, 118.740],
    ["M9", 769.790, 118.740],
    ["M9", 841.790, 118.740],
    ["M9", 834.590, 118.740],
    ["M9", 899.390, 118.740],
    ["M9", 892.190, 118.740],
    ["M9", 964.190, 118.740],
    ["M9", 956.990, 118.740],
    ["M9", 949.790, 118.740],
    ["M9", 1021.790, 118.740],
    ["M9", 1014.590, 118.740],
    ["M9", 28.190, 148.740],
    ["M9", 20.990, 148.740],
    ["M9", 92.990, 148.740],
    ["M9", 85.790, 148.740],
    ["M9", 78.590, 148.740],
    ["M9", 150.590, 148.740],
    ["M9", 143.390, 148.740],
    ["M9", 208.190, 148.740],
    ["M9", 200.990, 148.740],
    ["M9", 272.990, 148.740],
    ["M9", 265.790, 148.740],
    ["M9", 258.590, 148.740],
    ["M9", 330.590, 148.740],
    ["M9", 323.390, 148.740],
    ["M9", 388.190, 148.740],
    ["M9", 380.990, 148.740],
    ["M9", 452.990, 148.740],
    ["M9", 445.790, 148.740],
    ["M9", 438.590, 148.740],
    ["M9", 510.590, 148.740],
    ["M9", 503.390, 148.740],
    ["M9", 568.190, 148.740],
    ["M9", 560.990, 148.740],
    ["M9", 632.990, 148.740],
    ["M9", 625.790, 148.740],
    ["M9", 618.590, 148.740],
    ["M9", 690.590, 148.740],
    ["M9", 683.390, 148.740],
    ["M9", 748.190, 148.740],
    ["M9", 740.990, 148.740],
    ["M9", 812.990, 148.740],
    ["M9", 805.790, 148.740],
    ["M9", 798.590, 148.740],
    ["M9", 870.590, 148.740],
    ["M9", 863.390, 148.740],
    ["M9", 928.190, 148.740],
    ["M9", 920.990, 148.740],
    ["M9", 992.990, 148.740],
    ["M9", 985.790, 148.740],
    ["M9", 978.590, 148.740],
    ["M9", 1050.590, 148.740],
    ["M9", 1043.390, 148.740],
    ["M9", 64.190, 178.740],
    ["M9", 56.990, 178.740],
    ["M9", 49.790, 178.740],
    ["M9", 121.790, 178.740],
    ["M9", 114.590, 178.740],
    ["M9", 179.390, 178.740],
    ["M9", 172.190, 178.740],
    ["M9", 244.190, 178.740],
    ["M9", 236.990, 178.740],
    ["M9", 229.790, 178.740],
    ["M9", 301.790, 178.740],
    ["M9", 294.590, 178.740],
    ["M9", 359.390, 178.740],
    ["M9", 352.190, 178.740],
    ["M9", 424.190, 178.740],
    ["M9", 416.990, 178.740],
    ["M9", 409.790, 178.740],
    ["M9", 481.790, 178.740],
    ["M9", 474.590, 178.740],
    ["M9", 539.390, 178.740],
    ["M9", 532.190, 178.740],
    ["M9", 604.190, 178.740],
    ["M9", 596.990, 178.740],
    ["M9", 589.790, 178.740],
    ["M9", 661.790, 178.740],
    ["M9", 654.590, 178.740],
    ["M9", 719.390, 178.740],
    ["M9", 712.190, 178.740],
    ["M9", 784.190, 178.740],
    ["M9", 776.990, 178.740],
    ["M9", 769.790, 178.740],
    ["M9", 841.790, 178.740],
    ["M9", 834.590, 178.740],
    ["M9", 899.390, 178.740],
    ["M9", 892.190, 178.740],
    ["M9", 964.190, 178.740],
    ["M9", 956.990, 178.740],
    ["M9", 949.790, 178.740],
    ["M9", 1021.790, 178.740],
    ["M9", 1014.590, 178.740],
    ["M9", 28.190, 208.740],
    ["M9", 20.990, 208.740],
    ["M9", 92.990, 208.740],
    ["M9", 85.790, 208.740],
    ["M9", 78.590, 208.740],
    ["M9", 150.590, 208.740],
    ["M9", 143.390, 208.740],
    ["M9", 208.190, 208.740],
    ["M9", 200.990, 208.740],
    ["M9", 272.990, 208.740],
    ["M9", 265.790, 208.740],
    ["M9", 258.590, 208.740],
    ["M9", 330.590, 208.740],
    ["M9", 323.390, 208.740],
    ["M9", 388.190, 208.740],
    ["M9", 380.990, 208.740],
    ["M9", 452.990, 208.740],
    ["M9", 445.790, 208.740],
    ["M9", 438.590, 208.740],
    ["M9", 510.590, 208.740],
    ["M9", 503.390, 208.740],
    ["M9", 568.190, 208.740],
    ["M9", 560.990, 208.740],
    ["M9", 632.990, 208.740],
    ["M9", 625.790, 208.740],
    ["M9", 618.590, 208.740],
    ["M9", 690.590, 208.740],
    ["M9", 683.390, 208.740],
    ["M9", 748.190, 208.740],
    ["M9", 740.990, 208.740],
    ["M9", 64.190, 238.740],
    ["M9", 56.990, 238.740],
    ["M9", 49.790, 238.740],
    ["M9", 121.790, 238.740],
    ["M9", 114.590, 238.740],
    ["M9", 179.390, 238.740],
    ["M9", 172.190, 238.740],
    ["M9", 244.190, 238.740],
    ["M9", 236.990, 238.740],
    ["M9", 229.790, 238.740],
    ["M9", 301.790, 238.740],
    ["M9", 294.590, 238.740],
    ["M9", 359.390, 238.740],
    ["M9", 352.190, 238.740],
    ["M9", 424.190, 238.740],
    ["M9", 416.990, 238.740],
    ["M9", 409.790, 238.740],
    ["M9", 481.790, 238.740],
    ["M9", 474.590, 238.740],
    ["M9", 539.390, 238.740],
    ["M9", 532.190, 238.740],
    ["M9", 604.190, 238.740],
    ["M9", 596.990, 238.740],
    ["M9", 589.790, 238.740],
    ["M9", 661.790, 238.740],
    ["M9", 654.590, 238.740],
    ["M9", 719.390, 238.740],
    ["M9", 712.190, 238.740],
    ["M9", 784.190, 238.740],
    ["M9", 776.990, 238.740],
    ["M9", 769.790, 238.740],
    ["M9", 28.190, 268.740],
    ["M9", 20.990, 268.740],
    ["M9", 92.990, 268.740],
    ["M9", 85.790, 268.740],
    ["M9", 78.590, 268.740],
    ["M9", 150.590, 268.740],
    ["M9", 143.390, 268.740],
    ["M9", 208.190, 268.740],
    ["M9", 200.990, 268.740],
    ["M9", 272.990, 268.740],
    ["M9", 265.790, 268.740],
    ["M9", 258.590, 268.740],
    ["M9", 330.590, 268.740],
    ["M9", 323.390, 268.740],
    ["M9", 388.190, 268.740],
    ["M9", 380.990, 268.740],
    ["M9", 452.990, 268.740],
    ["M9", 445.790, 268.740],
    ["M9", 438.590, 268.740],
    ["M9", 510.590, 268.740],
    ["M9", 503.390, 268.740],
    ["M9", 568.190, 268.740],
    ["M9", 560.990, 268.740],
    ["M9", 632.990, 268.740],
    ["M9", 625.790, 268.740],
    ["M9", 618.590, 268.740],
    ["M9", 690.590, 268.740],
    ["M9", 683.390, 268.740],
    ["M9", 748.190, 268.740],
    ["M9", 740.990, 268.740],
    ["M9", 64.190, 298.740],
    ["M9", 56.990, 298.740],
    ["M9", 49.790, 298.740],
    ["M9", 121.790, 298.740],
    ["M9", 114.590, 298.740],
    ["M9", 179.390, 298.740],
    ["M9", 172.190, 298.740],
    ["M9", 244.190, 298.740],
    ["M9", 236.990, 298.740],
    ["M9", 229.790, 298.740],
    ["M9", 301.790, 298.740],
    ["M9", 294.590, 298.740],
    ["M9", 359.390, 298.740],
    ["M9", 352.190, 298.740],
    ["M9", 424.190, 298.740],
    ["M9", 416.990, 298.740],
    ["M9", 409.790, 298.740],
    ["M9", 481.790, 298.740],
    ["M9", 474.590, 298.740],
    ["M9", 539.390, 298.740],
    ["M9", 532.190, 298.740],
    ["M9", 604.190, 298.740],
    ["M9", 596.990, 298.740],
    ["M9", 589.790, 298.740],
    ["M9", 661.790, 298.740],
    ["M9", 654.590, 298.740],
    ["M9", 719.390, 298.740],
    ["M9", 712.190, 298.740],
    ["M9", 784.190, 298.740],
    ["M9", 776.990, 298.740],
    ["M9", 769.790, 298.740],
    ["M9", 28.190, 328.740],
    ["M9", 20.990, 328.740],
    ["M9", 92.990, 328.740],
    ["M9", 85.790, 328.740],
    ["M9", 78.590, 328.740],
    ["M9", 150.590, 328.740],
    ["M9", 143.390, 328.740],
    ["M9", 208.190, 328.740],
    ["M9", 200.990, 328.740],
    ["M9", 272.990, 328.740],
    ["M9", 265.790, 328.740],
    ["M9", 258.590, 328.740],
    ["M9", 330.590, 328.740],
    ["M9", 323.390, 328.740],
    ["M9", 388.190, 328.740],
    ["M9", 380.990, 328.740],
    ["M9", 452.990, 328.740],
    ["M9", 445.790, 328.740],
    ["M9", 438.590, 328.740],
    ["M9", 510.590, 328.740],
    ["M9", 503.390, 328.740],
    ["M9", 568.190, 328.740],
    ["M9", 560.990, 328.740],
    ["M9", 632.990, 328.740],
    ["M9", 625.790, 328.740],
    ["M9", 618.590, 328.740],
    ["M9", 690.590, 328.740],
    ["M9", 683.390, 328.740],
    ["M9", 748.190, 328.740],
    ["M9", 740.990, 328.740],
]
sources.VSS = [
    ["M9", 60.590, 28.740],
    ["M9", 53.390, 28.740],
    ["M9", 118.190, 28.740],
    ["M9", 110.990, 28.740],
    ["M9", 182.990, 28.740],
    ["M9", 175.790, 28.740],
    ["M9", 168.590, 28.740],
    ["M9", 240.590, 28.740],
    ["M9", 233.390, 28.740],
    ["M9", 298.190, 28.740],
    ["M9", 290.990, 28.740],
    ["M9", 362.990, 28.740],
    ["M9", 355.790, 28.740],
    ["M9", 348.590, 28.740],
    ["M9", 420.590, 28.740],
    ["M9", 413.390, 28.740],
    ["M9", 478.190, 28.740],
    ["M9", 470.990, 28.740],
    ["M9", 542.990, 28.740],
    ["M9", 535.790, 28.740],
    ["M9", 528.590, 28.740],
    ["M9", 600.590, 28.740],
    ["M9", 593.390, 28.740],
    ["M9", 658.190, 28.740],
    ["M9", 650.990, 28.740],
    ["M9", 722.990, 28.740],
    ["M9", 715.790, 28.740],
    ["M9", 708.590, 28.740],
    ["M9", 780.590, 28.740],
    ["M9", 773.390, 28.740],
    ["M9", 838.190, 28.740],
    ["M9", 830.990, 28.740],
    ["M9", 902.990, 28.740],
    ["M9", 895.790, 28.740],
    ["M9", 888.590, 28.740],
    ["M9", 960.590, 28.740],
    ["M9", 953.390, 28.740],
    ["M9", 1018.190, 28.740],
    ["M9", 1010.990, 28.740],
    ["M9", 31.790, 58.740],
    ["M9", 24.590, 58.740],
    ["M9", 89.390, 58.740],
    ["M9", 82.190, 58.740],
    ["M9", 154.190, 58.740],
    ["M9", 146.990, 58.740],
    ["M9", 139.790, 58.740],
    ["M9", 211.790, 58.740],
    ["M9", 204.590, 58.740],
    ["M9", 269.390, 58.740],
    ["M9", 262.190, 58.740],
    ["M9", 334.190, 58.740],
    ["M9", 326.990, 58.740],
    ["M9", 319.790, 58.740],
    ["M9", 391.790, 58.740],
    ["M9", 384.590, 58.740],
    ["M9", 449.390, 58.740],
    ["M9", 442.190, 58.740],
    ["M9", 514.190, 58.740],
    ["M9", 506.990, 58.740],
    ["M9", 499.790, 58.740],
    ["M9", 571.790, 58.740],
    ["M9", 564.590, 58.740],
    ["M9", 629.390, 58.740],
    ["M9", 622.190, 58.740],
    ["M9", 694.190, 58.740],
    ["M9", 686.990, 58.740],
    ["M9", 679.790, 58.740],
    ["M9", 751.790, 58.740],
    ["M9", 744.590, 58.740],
    ["M9", 809.390, 58.740],
    ["M9", 802.190, 58.740],
    ["M9", 874.190, 58.740],
    ["M9", 866.990, 58.740],
    ["M9", 859.790, 58.740],
    ["M9", 931.790, 58.740],
    ["M9", 924.590, 58.740],
    ["M9", 989.390, 58.740],
    ["M9", 982.190, 58.740],
    ["M9", 1054.190, 58.740],
    ["M9", 1046.990, 58.740],
    ["M9", 1039.790, 58.740],
    ["M9", 60.590, 88.740],
    ["M9", 53.390, 88.740],
    ["M9", 118.190, 88.740],
    ["M9", 110.990, 88.740],
    ["M9", 182.990, 88.740],
    ["M9", 175.790, 88.740],
    ["M9", 168.590, 88.740],
    ["M9", 240.590, 88.740],
    ["M9", 233.390, 88.740],
    ["M9", 298.190, 88.740],
    ["M9", 290.990, 88.740],
    ["M9", 362.990, 88.740],
    ["M9", 355.790, 88.740],
    ["M9", 348.590, 88.740],
    ["M9", 420.590, 88.740],
    ["M9", 413.390, 88.740],
    ["M9", 478.190, 88.740],
    ["M9", 470.990, 88.740],
    ["M9", 542.990, 88.740],
    ["M9", 535.790, 88.740],
    ["M9", 528.590, 88.740],
    ["M9", 600.590, 88.740],
    ["M9", 593.390, 88.740],
    ["M9", 658.190, 88.740],
    ["M9", 650.990, 88.740],
    ["M9", 722.990, 88.740],
    ["M9", 715.790, 88.740],
    ["M9", 708.590, 88.740],
    ["M9", 780.590, 88.740],
    ["M9", 773.390, 88.740],
    ["M9", 838.190, 88.740],
    ["M9", 830.990, 88.740],
    ["M9", 902.990, 88.740],
    ["M9", 895.790, 88.740],
    ["M9", 888.590, 88.740],
    ["M9", 960.590, 88.740],
    ["M9", 953.390, 88.740],
    ["M9", 1018.190, 88.740],
    ["M9", 1010.990, 88.740],
    ["M9", 31.790, 118.740],
    ["M9", 24.590, 118.740],
    ["M9", 89.390, 118.740],
    ["M9", 82.190, 118.740],
    ["M9", 154.190, 118.740],
    ["M9", 146.990, 118.740],
    ["M9", 139.790, 118.740],
    ["M9", 211.790, 118.740],
    ["M9", 204.590, 118.740],
    ["M9", 269.390, 118.740],
    ["M9", 262.190, 118.740],
    ["M9", 334.190, 118.740],
    ["M9", 326.990, 118.740],
    ["M9", 319.790, 118.740],
    ["M9", 391.790, 118.740],
    ["M9", 384.590, 118.740],
    ["M9", 449.390, 118.740],
    ["M9", 442.190, 118.740],
    ["M9", 514.190, 118.740],
    ["M9", 506.990, 118.740],
    ["M9", 499.790, 118.740],
    ["M9", 571.790, 118.740],
    ["M9", 564.590, 118.740],
    ["M9", 629.390, 118.740],
    ["M9", 622.190, 118.740],
    ["M9", 694.190, 118.740],
    ["M9", 686.990, 118.740],
    ["M9", 679.790, 118.740],
    ["M9", 751.790, 118.740],
    ["M9", 744.590, 118.740],
    ["M9", 809.390, 118.740],
    ["M9", 802.190, 118.740],
    ["M9", 874.190, 118.740],
    ["M9", 866.990, 118.740],
    ["M9", 859.790, 118.740],
    ["M9", 931.790, 118.740],
    ["M9", 924.590, 118.740],
    ["M9", 989.390, 118.740],
    ["M9", 982.190, 118.740],
    ["M9", 1054.190, 118.740],
    ["M9", 1046.990, 118.740],
    ["M9", 1039.790, 118.740],
    ["M9", 60.590, 148.740],
    ["M9", 53.390, 148.740],
    ["M9", 118.190, 148.740],
    ["M9", 110.990, 148.740],
    ["M9", 182.990, 148.740],
    ["M9", 175.790, 148.740],
    ["M9", 168.590, 148.740],
    ["M9", 240.590, 148.740],
    ["M9", 233.390, 148.740],
    ["M9", 298.190, 148.740],
    ["M9", 290.990, 148.740],
    ["M9", 362.990, 148.740],
    ["M9", 355.790, 148.740],
    ["M9", 348.590, 148.740],
    ["M9", 420.590, 148.740],
    ["M9", 413.390, 148.740],
    ["M9", 478.190, 148.740],
    ["M9", 470.990, 148.740],
    ["M9", 542.990, 148.740],
    ["M9", 535.790, 148.740],
    ["M9", 528.590, 148.740],
    ["M9", 600.590, 148.740],
    ["M9", 593.390, 148.740],
    ["M9", 658.190, 148.740],
    ["M9", 650.990, 148.740],
    ["M9", 722.990, 148.740],
    ["M9", 715.790, 148.740],
    ["M9", 708.590, 148.740],
    ["M9", 780.590, 148.740],
    ["M9", 773.390, 148.740],
    ["M9", 838.190, 148.740],
    ["M9", 830.990, 148.740],
    ["M9", 902.990, 148.740],
    ["M9", 895.790, 148.740],
    ["M9", 888.590, 148.740],
    ["M9", 960.590, 148.740],
    ["M9", 953.390, 148.740],
    ["M9", 1018.190, 148.740],
    ["M9", 1010.990, 148.740],
    ["M9", 31.790, 178.740],
    ["M9", 24.590, 178.740],
    ["M9", 89.390, 178.740],
    ["M9", 82.190, 178.740],
    ["M9", 154.190, 178.740],
    ["M9", 146.990, 178.740],
    ["M9", 139.790, 178.740],
    ["M9", 211.790, 178.740],
    ["M9", 204.590, 178.740],
    ["M9", 269.390, 178.740],
    ["M9", 262.190, 178.740],
    ["M9", 334.190, 178.740],
    ["M9", 326.990, 178.740],
    ["M9", 319.790, 178.740],
    ["M9", 391.790, 178.740],
    ["M9", 384.590, 178.740],
    ["M9", 449.390, 178.740],
    ["M9", 442.190, 178.740],
    ["M9", 514.190, 178.740],
    ["M9", 506.990, 178.740],
    ["M9", 499.790, 178.740],
    ["M9", 571.790, 178.740],
    ["M9", 564.590, 178.740],
    ["M9", 629.390, 178.740],
    ["M9", 622.190, 178.740],
    ["M9", 694.190, 178.740],
    ["M9", 686.990, 178.740],
    ["M9", 679.790, 178.740],
    ["M9", 751.790, 178.740],
    ["M9", 744.590, 178.740],
    ["M9", 809.390, 178.740],
    ["M9", 802.190, 178.740],
    ["M9", 874.190, 178.740],
    ["M9", 866.990, 178.740],
    ["M9", 859.790, 178.740],
    ["M9", 931.790, 178.740],
    ["M9", 924.590, 178.740],
    ["M9", 989.390, 178.740],
    ["M9", 982.190, 178.740],
    ["M9", 1054.190, 178.740],
    ["M9", 1046.990, 178.740],
    ["M9", 1039.790, 178.740],
    ["M9", 60.590, 208.740],
    ["M9", 53.390, 208.740],
    ["M9", 118.190, 208.740],
    ["M9", 110.990, 208.740],
    ["M9", 182.990, 208.740],
    ["M9", 175.790, 208.740],
    ["M9", 168.590, 208.740],
    ["M9", 240.590, 208.740],
    ["M9", 233.390, 208.740],
    ["M9", 298.190, 208.740],
    ["M9", 290.990, 208.740],
    ["M9", 362.990, 208.740],
    ["M9", 355.790, 208.740],
    ["M9", 348.590, 208.740],
    ["M9", 420.590, 208.740],
    ["M9", 413.390, 208.740],
    ["M9", 478.190, 208.740],
    ["M9", 470.990, 208.740],
    ["M9", 542.990, 208.740],
    ["M9", 535.790, 208.740],
    ["M9", 528.590, 208.740],
    ["M9", 600.590, 208.740],
    ["M9", 593.390, 208.740],
    ["M9", 658.190, 208.740],
    ["M9", 650.990, 208.740],
    ["M9", 722.990, 208.740],
    ["M9", 715.790, 208.740],
    ["M9", 708.590, 208.740],
    ["M9", 780.590, 208.740],
    ["M9", 773.390, 208.740],
    ["M9", 31.790, 238.740],
    ["M9", 24.590, 238.740],
    ["M9", 89.390, 238.740],
    ["M9", 82.190, 238.740],
    ["M9", 154.190, 238.740],
    ["M9", 146.990, 238.740],
    ["M9", 139.790, 238.740],
    ["M9", 211.790, 238.740],
    ["M9", 204.590, 238.740],
    ["M9", 269.390, 238.740],
    ["M9", 262.190, 238.740],
    ["M9", 334.190, 238.740],
    ["M9", 326.990, 238.740],
    ["M9", 319.790, 238.740],
    ["M9", 391.790, 238.740],
    ["M9", 384.590, 238.740],
    ["M9", 449.390, 238.740],
    ["M9", 442.190, 238.740],
    ["M9", 514.190, 238.740],
    ["M9", 506.990, 238.740],
    ["M9", 499.790, 238.740],
    ["M9", 571.790, 238.740],
    ["M9", 564.590, 238.740],
    ["M9", 629.390, 238.740],
    ["M9", 622.190, 238.740],
    ["M9", 694.190, 238.740],
    ["M9", 686.990, 238.740],
    ["M9", 679.790, 238.740],
    ["M9", 751.790, 238.740],
    ["M9", 744.590, 238.740],
    ["M9", 60.590, 268.740],
    ["M9", 53.390, 268.740],
    ["M9", 118.190, 268.740],
    ["M9", 110.990, 268.740],
    ["M9", 182.990, 268.740],
    ["M9", 175.790, 268.740],
    ["M9", 168.590, 268.740],
    ["M9", 240.590, 268.740],
    ["M9", 233.390, 268.740],
    ["M9", 298.190, 268.740],
    ["M9", 290.990, 268.740],
    ["M9", 362.990, 268.740],
    ["M9", 355.790, 268.740],
    ["M9", 348.590, 268.740],
    ["M9", 420.590, 268.740],
    ["M9", 413.390, 268.740],
    ["M9", 478.190, 268.740],
    ["M9", 470.990, 268.740],
    ["M9", 542.990, 268.740],
    ["M9", 535.790, 268.740],
    ["M9", 528.590, 268.740],
    ["M9", 600.590, 268.740],
    ["M9", 593.390, 268.740],
    ["M9", 658.190, 268.740],
    ["M9", 650.990, 268.740],
    ["M9", 722.990, 268.740],
    ["M9", 715.790, 268.740],
    ["M9", 708.590, 268.740],
    ["M9", 780.590, 268.740],
    ["M9", 773.390, 268.740],
    ["M9", 31.790, 298.740],
    ["M9", 24.590, 298.740],
    ["M9", 89.390, 298.740],
    ["M9", 82.190, 298.740],
    ["M9", 154.190, 298.740],
    ["M9", 146.990, 298.740],
    ["M9", 139.790, 298.740],
    ["M9", 211.790, 298.740],
    ["M9", 204.590, 298.740],
    ["M9", 269.390, 298.740],
    ["M9", 262.190, 298.740],
    ["M9", 334.190, 298.740],
    ["M9", 326.990, 298.740],
    ["M9", 319.790, 298.740],
    ["M9", 391.790, 298.740],
    ["M9", 384.590, 298.740],
    ["M9", 449.390, 298.740],
    ["M9", 442.190, 298.740],
    ["M9", 514.190, 298.740],
    ["M9", 506.990, 298.740],
    ["M9", 499.790, 298.740],
    ["M9", 571.790, 298.740],
    ["M9", 564.590, 298.740],
    ["M9", 629.390, 298.740],
    ["M9", 622.190, 298.740],
    ["M9", 694.190, 298.740],
    ["M9", 686.990, 298.740],
    ["M9", 679.790, 298.740],
    ["M9", 751.790, 298.740],
    ["M9", 744.590, 298.740],
    ["M9", 60.590, 328.740],
    ["M9", 53.390, 328.740],
    ["M9", 118.190, 328.740],
    ["M9", 110.990, 328.740],
    ["M9", 182.990, 328.740],
    ["M9", 175.790, 328.740],
    ["M9", 168.590, 328.740],
    ["M9", 240.590, 328.740],
    ["M9", 233.390, 328.740],
    ["M9", 298.190, 328.740],
    ["M9", 290.990, 328.740],
    ["M9", 362.990, 328.740],
    ["M9", 355.790, 328.740],
    ["M9", 348.590, 328.740],
    ["M9", 420.590, 328.740],
    ["M9", 413.390, 328.740],
    ["M9", 478.190, 328.740],
    ["M9", 470.990, 328.740],
    ["M9", 542.990, 328.740],
    ["M9", 535.790, 328.740],
    ["M9", 528.590, 328.740],
    ["M9", 600.590, 328.740],
    ["M9", 593.390, 328.740],
    ["M9", 658.190, 328.740],
    ["M9", 650.990, 328.740],
    ["M9", 722.990, 328.740],
    ["M9", 715.790, 328.740],
    ["M9", 708.590, 328.740],
    ["M9", 780.590, 328.740],
    ["M9", 773.390, 328.740],
]
