# bump feed points, written by flow/top/pdn.tcl (make pdn-top)
[power]
sources.VDD = [
    ["M9", 31.358, 18.495],
    ["M9", 24.158, 18.495],
    ["M9", 88.958, 18.495],
    ["M9", 81.758, 18.495],
    ["M9", 153.758, 18.495],
    ["M9", 146.558, 18.495],
    ["M9", 139.358, 18.495],
    ["M9", 211.358, 18.495],
    ["M9", 204.158, 18.495],
    ["M9", 268.958, 18.495],
    ["M9", 261.758, 18.495],
    ["M9", 333.758, 18.495],
    ["M9", 326.558, 18.495],
    ["M9", 319.358, 18.495],
    ["M9", 391.358, 18.495],
    ["M9", 384.158, 18.495],
    ["M9", 448.958, 18.495],
    ["M9", 441.758, 18.495],
    ["M9", 513.758, 18.495],
    ["M9", 506.558, 18.495],
    ["M9", 499.358, 18.495],
    ["M9", 571.358, 18.495],
    ["M9", 564.158, 18.495],
    ["M9", 628.958, 18.495],
    ["M9", 621.758, 18.495],
    ["M9", 693.758, 18.495],
    ["M9", 686.558, 18.495],
    ["M9", 679.358, 18.495],
    ["M9", 751.358, 18.495],
    ["M9", 744.158, 18.495],
    ["M9", 808.958, 18.495],
    ["M9", 801.758, 18.495],
    ["M9", 873.758, 18.495],
    ["M9", 866.558, 18.495],
    ["M9", 859.358, 18.495],
    ["M9", 60.158, 48.495],
    ["M9", 52.958, 48.495],
    ["M9", 117.758, 48.495],
    ["M9", 110.558, 48.495],
    ["M9", 182.558, 48.495],
    ["M9", 175.358, 48.495],
    ["M9", 168.158, 48.495],
    ["M9", 240.158, 48.495],
    ["M9", 232.958, 48.495],
    ["M9", 297.758, 48.495],
    ["M9", 290.558, 48.495],
    ["M9", 362.558, 48.495],
    ["M9", 355.358, 48.495],
    ["M9", 348.158, 48.495],
    ["M9", 420.158, 48.495],
    ["M9", 412.958, 48.495],
    ["M9", 477.758, 48.495],
    ["M9", 470.558, 48.495],
    ["M9", 542.558, 48.495],
    ["M9", 535.358, 48.495],
    ["M9", 528.158, 48.495],
    ["M9", 600.158, 48.495],
    ["M9", 592.958, 48.495],
    ["M9", 657.758, 48.495],
    ["M9", 650.558, 48.495],
    ["M9", 722.558, 48.495],
    ["M9", 715.358, 48.495],
    ["M9", 708.158, 48.495],
    ["M9", 780.158, 48.495],
    ["M9", 772.958, 48.495],
    ["M9", 837.758, 48.495],
    ["M9", 830.558, 48.495],
    ["M9", 902.558, 48.495],
    ["M9", 895.358, 48.495],
    ["M9", 888.158, 48.495],
    ["M9", 31.358, 78.495],
    ["M9", 24.158, 78.495],
    ["M9", 88.958, 78.495],
    ["M9", 81.758, 78.495],
    ["M9", 153.758, 78.495],
    ["M9", 146.558, 78.495],
    ["M9", 139.358, 78.495],
    ["M9", 211.358, 78.495],
    ["M9", 204.158, 78.495],
    ["M9", 268.958, 78.495],
    ["M9", 261.758, 78.495],
    ["M9", 333.758, 78.495],
    ["M9", 326.558, 78.495],
    ["M9", 319.358, 78.495],
    ["M9", 391.358, 78.495],
    ["M9", 384.158, 78.495],
    ["M9", 448.958, 78.495],
    ["M9", 441.758, 78.495],
    ["M9", 513.758, 78.495],
    ["M9", 506.558, 78.495],
    ["M9", 499.358, 78.495],
    ["M9", 571.358, 78.495],
    ["M9", 564.158, 78.495],
    ["M9", 628.958, 78.495],
    ["M9", 621.758, 78.495],
    ["M9", 693.758, 78.495],
    ["M9", 686.558, 78.495],
    ["M9", 679.358, 78.495],
    ["M9", 751.358, 78.495],
    ["M9", 744.158, 78.495],
    ["M9", 808.958, 78.495],
    ["M9", 801.758, 78.495],
    ["M9", 873.758, 78.495],
    ["M9", 866.558, 78.495],
    ["M9", 859.358, 78.495],
    ["M9", 60.158, 108.495],
    ["M9", 52.958, 108.495],
    ["M9", 117.758, 108.495],
    ["M9", 110.558, 108.495],
    ["M9", 182.558, 108.495],
    ["M9", 175.358, 108.495],
    ["M9", 168.158, 108.495],
    ["M9", 240.158, 108.495],
    ["M9", 232.958, 108.495],
    ["M9", 297.758, 108.495],
    ["M9", 290.558, 108.495],
    ["M9", 362.558, 108.495],
    ["M9", 355.358, 108.495],
    ["M9", 348.158, 108.495],
    ["M9", 420.158, 108.495],
    ["M9", 412.958, 108.495],
    ["M9", 477.758, 108.495],
    ["M9", 470.558, 108.495],
    ["M9", 542.558, 108.495],
    ["M9", 535.358, 108.495],
    ["M9", 528.158, 108.495],
    ["M9", 600.158, 108.495],
    ["M9", 592.958, 108.495],
    ["M9", 657.758, 108.495],
    ["M9", 650.558, 108.495],
    ["M9", 722.558, 108.495],
    ["M9", 715.358, 108.495],
    ["M9", 708.158, 108.495],
    ["M9", 780.158, 108.495],
    ["M9", 772.958, 108.495],
    ["M9", 837.758, 108.495],
    ["M9", 830.558, 108.495],
    ["M9", 902.558, 108.495],
    ["M9", 895.358, 108.495],
    ["M9", 888.158, 108.495],
    ["M9", 31.358, 138.495],
    ["M9", 24.158, 138.495],
    ["M9", 88.958, 138.495],
    ["M9", 81.758, 138.495],
    ["M9", 153.758, 138.495],
    ["M9", 146.558, 138.495],
    ["M9", 139.358, 138.495],
    ["M9", 211.358, 138.495],
    ["M9", 204.158, 138.495],
    ["M9", 268.958, 138.495],
    ["M9", 261.758, 138.495],
    ["M9", 333.758, 138.495],
    ["M9", 326.558, 138.495],
    ["M9", 319.358, 138.495],
    ["M9", 391.358, 138.495],
    ["M9", 384.158, 138.495],
    ["M9", 448.958, 138.495],
    ["M9", 441.758, 138.495],
    ["M9", 513.758, 138.495],
    ["M9", 506.558, 138.495],
    ["M9", 499.358, 138.495],
    ["M9", 571.358, 138.495],
    ["M9", 564.158, 138.495],
    ["M9", 628.958, 138.495],
    ["M9", 621.758, 138.495],
    ["M9", 693.758, 138.495],
    ["M9", 686.558, 138.495],
    ["M9", 679.358, 138.495],
    ["M9", 751.358, 138.495],
    ["M9", 744.158, 138.495],
    ["M9", 808.958, 138.495],
    ["M9", 801.758, 138.495],
    ["M9", 873.758, 138.495],
    ["M9", 866.558, 138.495],
    ["M9", 859.358, 138.495],
    ["M9", 60.158, 168.495],
    ["M9", 52.958, 168.495],
    ["M9", 117.758, 168.495],
    ["M9", 110.558, 168.495],
    ["M9", 182.558, 168.495],
    ["M9", 175.358, 168.495],
    ["M9", 168.158, 168.495],
    ["M9", 240.158, 168.495],
    ["M9", 232.958, 168.495],
    ["M9", 297.758, 168.495],
    ["M9", 290.558, 168.495],
    ["M9", 362.558, 168.495],
    ["M9", 355.358, 168.495],
    ["M9", 348.158, 168.495],
    ["M9", 420.158, 168.495],
    ["M9", 412.958, 168.495],
    ["M9", 477.758, 168.495],
    ["M9", 470.558, 168.495],
    ["M9", 542.558, 168.495],
    ["M9", 535.358, 168.495],
    ["M9", 528.158, 168.495],
    ["M9", 600.158, 168.495],
    ["M9", 592.958, 168.495],
    ["M9", 657.758, 168.495],
    ["M9", 650.558, 168.495],
    ["M9", 722.558, 168.495],
    ["M9", 715.358, 168.495],
    ["M9", 708.158, 168.495],
    ["M9", 780.158, 168.495],
    ["M9", 772.958, 168.495],
    ["M9", 837.758, 168.495],
    ["M9", 830.558, 168.495],
    ["M9", 902.558, 168.495],
    ["M9", 895.358, 168.495],
    ["M9", 888.158, 168.495],
    ["M9", 31.358, 198.495],
    ["M9", 24.158, 198.495],
    ["M9", 88.958, 198.495],
    ["M9", 81.758, 198.495],
    ["M9", 153.758, 198.495],
    ["M9", 146.558, 198.495],
    ["M9", 139.358, 198.495],
    ["M9", 211.358, 198.495],
    ["M9", 204.158, 198.495],
    ["M9", 268.958, 198.495],
    ["M9", 261.758, 198.495],
    ["M9", 333.758, 198.495],
    ["M9", 326.558, 198.495],
    ["M9", 319.358, 198.495],
    ["M9", 391.358, 198.495],
    ["M9", 384.158, 198.495],
    ["M9", 448.958, 198.495],
    ["M9", 441.758, 198.495],
    ["M9", 513.758, 198.495],
    ["M9", 506.558, 198.495],
    ["M9", 499.358, 198.495],
    ["M9", 571.358, 198.495],
    ["M9", 564.158, 198.495],
    ["M9", 628.958, 198.495],
    ["M9", 621.758, 198.495],
    ["M9", 60.158, 228.495],
    ["M9", 52.958, 228.495],
    ["M9", 117.758, 228.495],
    ["M9", 110.558, 228.495],
    ["M9", 182.558, 228.495],
    ["M9", 175.358, 228.495],
    ["M9", 168.158, 228.495],
    ["M9", 240.158, 228.495],
    ["M9", 232.958, 228.495],
    ["M9", 297.758, 228.495],
    ["M9", 290.558, 228.495],
    ["M9", 362.558, 228.495],
    ["M9", 355.358, 228.495],
    ["M9", 348.158, 228.495],
    ["M9", 420.158, 228.495],
    ["M9", 412.958, 228.495],
    ["M9", 477.758, 228.495],
    ["M9", 470.558, 228.495],
    ["M9", 542.558, 228.495],
    ["M9", 535.358, 228.495],
    ["M9", 528.158, 228.495],
    ["M9", 600.158, 228.495],
    ["M9", 592.958, 228.495],
    ["M9", 657.758, 228.495],
    ["M9", 650.558, 228.495],
    ["M9", 31.358, 258.495],
    ["M9", 24.158, 258.495],
    ["M9", 88.958, 258.495],
    ["M9", 81.758, 258.495],
    ["M9", 153.758, 258.495],
    ["M9", 146.558, 258.495],
    ["M9", 139.358, 258.495],
    ["M9", 211.358, 258.495],
    ["M9", 204.158, 258.495],
    ["M9", 268.958, 258.495],
    ["M9", 261.758, 258.495],
    ["M9", 333.758, 258.495],
    ["M9", 326.558, 258.495],
    ["M9", 319.358, 258.495],
    ["M9", 391.358, 258.495],
    ["M9", 384.158, 258.495],
    ["M9", 448.958, 258.495],
    ["M9", 441.758, 258.495],
    ["M9", 513.758, 258.495],
    ["M9", 506.558, 258.495],
    ["M9", 499.358, 258.495],
    ["M9", 571.358, 258.495],
    ["M9", 564.158, 258.495],
    ["M9", 628.958, 258.495],
    ["M9", 621.758, 258.495],
    ["M9", 60.158, 288.495],
    ["M9", 52.958, 288.495],
    ["M9", 117.758, 288.495],
    ["M9", 110.558, 288.495],
    ["M9", 182.558, 288.495],
    ["M9", 175.358, 288.495],
    ["M9", 168.158, 288.495],
    ["M9", 240.158, 288.495],
    ["M9", 232.958, 288.495],
    ["M9", 297.758, 288.495],
    ["M9", 290.558, 288.495],
    ["M9", 362.558, 288.495],
    ["M9", 355.358, 288.495],
    ["M9", 348.158, 288.495],
    ["M9", 420.158, 288.495],
    ["M9", 412.958, 288.495],
    ["M9", 477.758, 288.495],
    ["M9", 470.558, 288.495],
    ["M9", 542.558, 288.495],
    ["M9", 535.358, 288.495],
    ["M9", 528.158, 288.495],
    ["M9", 600.158, 288.495],
    ["M9", 592.958, 288.495],
    ["M9", 657.758, 288.495],
    ["M9", 650.558, 288.495],
]
sources.VSS = [
    ["M9", 63.758, 18.495],
    ["M9", 56.558, 18.495],
    ["M9", 49.358, 18.495],
    ["M9", 121.358, 18.495],
    ["M9", 114.158, 18.495],
    ["M9", 178.958, 18.495],
    ["M9", 171.758, 18.495],
    ["M9", 243.758, 18.495],
    ["M9", 236.558, 18.495],
    ["M9", 229.358, 18.495],
    ["M9", 301.358, 18.495],
    ["M9", 294.158, 18.495],
    ["M9", 358.958, 18.495],
    ["M9", 351.758, 18.495],
    ["M9", 423.758, 18.495],
    ["M9", 416.558, 18.495],
    ["M9", 409.358, 18.495],
    ["M9", 481.358, 18.495],
    ["M9", 474.158, 18.495],
    ["M9", 538.958, 18.495],
    ["M9", 531.758, 18.495],
    ["M9", 603.758, 18.495],
    ["M9", 596.558, 18.495],
    ["M9", 589.358, 18.495],
    ["M9", 661.358, 18.495],
    ["M9", 654.158, 18.495],
    ["M9", 718.958, 18.495],
    ["M9", 711.758, 18.495],
    ["M9", 783.758, 18.495],
    ["M9", 776.558, 18.495],
    ["M9", 769.358, 18.495],
    ["M9", 841.358, 18.495],
    ["M9", 834.158, 18.495],
    ["M9", 898.958, 18.495],
    ["M9", 891.758, 18.495],
    ["M9", 27.758, 48.495],
    ["M9", 20.558, 48.495],
    ["M9", 92.558, 48.495],
    ["M9", 85.358, 48.495],
    ["M9", 78.158, 48.495],
    ["M9", 150.158, 48.495],
    ["M9", 142.958, 48.495],
    ["M9", 207.758, 48.495],
    ["M9", 200.558, 48.495],
    ["M9", 272.558, 48.495],
    ["M9", 265.358, 48.495],
    ["M9", 258.158, 48.495],
    ["M9", 330.158, 48.495],
    ["M9", 322.958, 48.495],
    ["M9", 387.758, 48.495],
    ["M9", 380.558, 48.495],
    ["M9", 452.558, 48.495],
    ["M9", 445.358, 48.495],
    ["M9", 438.158, 48.495],
    ["M9", 510.158, 48.495],
    ["M9", 502.958, 48.495],
    ["M9", 567.758, 48.495],
    ["M9", 560.558, 48.495],
    ["M9", 632.558, 48.495],
    ["M9", 625.358, 48.495],
    ["M9", 618.158, 48.495],
    ["M9", 690.158, 48.495],
    ["M9", 682.958, 48.495],
    ["M9", 747.758, 48.495],
    ["M9", 740.558, 48.495],
    ["M9", 812.558, 48.495],
    ["M9", 805.358, 48.495],
    ["M9", 798.158, 48.495],
    ["M9", 870.158, 48.495],
    ["M9", 862.958, 48.495],
    ["M9", 63.758, 78.495],
    ["M9", 56.558, 78.495],
    ["M9", 49.358, 78.495],
    ["M9", 121.358, 78.495],
    ["M9", 114.158, 78.495],
    ["M9", 178.958, 78.495],
    ["M9", 171.758, 78.495],
    ["M9", 243.758, 78.495],
    ["M9", 236.558, 78.495],
    ["M9", 229.358, 78.495],
    ["M9", 301.358, 78.495],
    ["M9", 294.158, 78.495],
    ["M9", 358.958, 78.495],
    ["M9", 351.758, 78.495],
    ["M9", 423.758, 78.495],
    ["M9", 416.558, 78.495],
    ["M9", 409.358, 78.495],
    ["M9", 481.358, 78.495],
    ["M9", 474.158, 78.495],
    ["M9", 538.958, 78.495],
    ["M9", 531.758, 78.495],
    ["M9", 603.758, 78.495],
    ["M9", 596.558, 78.495],
    ["M9", 589.358, 78.495],
    ["M9", 661.358, 78.495],
    ["M9", 654.158, 78.495],
    ["M9", 718.958, 78.495],
    ["M9", 711.758, 78.495],
    ["M9", 783.758, 78.495],
    ["M9", 776.558, 78.495],
    ["M9", 769.358, 78.495],
    ["M9", 841.358, 78.495],
    ["M9", 834.158, 78.495],
    ["M9", 898.958, 78.495],
    ["M9", 891.758, 78.495],
    ["M9", 27.758, 108.495],
    ["M9", 20.558, 108.495],
    ["M9", 92.558, 108.495],
    ["M9", 85.358, 108.495],
    ["M9", 78.158, 108.495],
    ["M9", 150.158, 108.495],
    ["M9", 142.958, 108.495],
    ["M9", 207.758, 108.495],
    ["M9", 200.558, 108.495],
    ["M9", 272.558, 108.495],
    ["M9", 265.358, 108.495],
    ["M9", 258.158, 108.495],
    ["M9", 330.158, 108.495],
    ["M9", 322.958, 108.495],
    ["M9", 387.758, 108.495],
    ["M9", 380.558, 108.495],
    ["M9", 452.558, 108.495],
    ["M9", 445.358, 108.495],
    ["M9", 438.158, 108.495],
    ["M9", 510.158, 108.495],
    ["M9", 502.958, 108.495],
    ["M9", 567.758, 108.495],
    ["M9", 560.558, 108.495],
    ["M9", 632.558, 108.495],
    ["M9", 625.358, 108.495],
    ["M9", 618.158, 108.495],
    ["M9", 690.158, 108.495],
    ["M9", 682.958, 108.495],
    ["M9", 747.758, 108.495],
    ["M9", 740.558, 108.495],
    ["M9", 812.558, 108.495],
    ["M9", 805.358, 108.495],
    ["M9", 798.158, 108.495],
    ["M9", 870.158, 108.495],
    ["M9", 862.958, 108.495],
    ["M9", 63.758, 138.495],
    ["M9", 56.558, 138.495],
    ["M9", 49.358, 138.495],
    ["M9", 121.358, 138.495],
    ["M9", 114.158, 138.495],
    ["M9", 178.958, 138.495],
    ["M9", 171.758, 138.495],
    ["M9", 243.758, 138.495],
    ["M9", 236.558, 138.495],
    ["M9", 229.358, 138.495],
    ["M9", 301.358, 138.495],
    ["M9", 294.158, 138.495],
    ["M9", 358.958, 138.495],
    ["M9", 351.758, 138.495],
    ["M9", 423.758, 138.495],
    ["M9", 416.558, 138.495],
    ["M9", 409.358, 138.495],
    ["M9", 481.358, 138.495],
    ["M9", 474.158, 138.495],
    ["M9", 538.958, 138.495],
    ["M9", 531.758, 138.495],
    ["M9", 603.758, 138.495],
    ["M9", 596.558, 138.495],
    ["M9", 589.358, 138.495],
    ["M9", 661.358, 138.495],
    ["M9", 654.158, 138.495],
    ["M9", 718.958, 138.495],
    ["M9", 711.758, 138.495],
    ["M9", 783.758, 138.495],
    ["M9", 776.558, 138.495],
    ["M9", 769.358, 138.495],
    ["M9", 841.358, 138.495],
    ["M9", 834.158, 138.495],
    ["M9", 898.958, 138.495],
    ["M9", 891.758, 138.495],
    ["M9", 27.758, 168.495],
    ["M9", 20.558, 168.495],
    ["M9", 92.558, 168.495],
    ["M9", 85.358, 168.495],
    ["M9", 78.158, 168.495],
    ["M9", 150.158, 168.495],
    ["M9", 142.958, 168.495],
    ["M9", 207.758, 168.495],
    ["M9", 200.558, 168.495],
    ["M9", 272.558, 168.495],
    ["M9", 265.358, 168.495],
    ["M9", 258.158, 168.495],
    ["M9", 330.158, 168.495],
    ["M9", 322.958, 168.495],
    ["M9", 387.758, 168.495],
    ["M9", 380.558, 168.495],
    ["M9", 452.558, 168.495],
    ["M9", 445.358, 168.495],
    ["M9", 438.158, 168.495],
    ["M9", 510.158, 168.495],
    ["M9", 502.958, 168.495],
    ["M9", 567.758, 168.495],
    ["M9", 560.558, 168.495],
    ["M9", 632.558, 168.495],
    ["M9", 625.358, 168.495],
    ["M9", 618.158, 168.495],
    ["M9", 690.158, 168.495],
    ["M9", 682.958, 168.495],
    ["M9", 747.758, 168.495],
    ["M9", 740.558, 168.495],
    ["M9", 812.558, 168.495],
    ["M9", 805.358, 168.495],
    ["M9", 798.158, 168.495],
    ["M9", 870.158, 168.495],
    ["M9", 862.958, 168.495],
    ["M9", 63.758, 198.495],
    ["M9", 56.558, 198.495],
    ["M9", 49.358, 198.495],
    ["M9", 121.358, 198.495],
    ["M9", 114.158, 198.495],
    ["M9", 178.958, 198.495],
    ["M9", 171.758, 198.495],
    ["M9", 243.758, 198.495],
    ["M9", 236.558, 198.495],
    ["M9", 229.358, 198.495],
    ["M9", 301.358, 198.495],
    ["M9", 294.158, 198.495],
    ["M9", 358.958, 198.495],
    ["M9", 351.758, 198.495],
    ["M9", 423.758, 198.495],
    ["M9", 416.558, 198.495],
    ["M9", 409.358, 198.495],
    ["M9", 481.358, 198.495],
    ["M9", 474.158, 198.495],
    ["M9", 538.958, 198.495],
    ["M9", 531.758, 198.495],
    ["M9", 603.758, 198.495],
    ["M9", 596.558, 198.495],
    ["M9", 589.358, 198.495],
    ["M9", 661.358, 198.495],
    ["M9", 654.158, 198.495],
    ["M9", 27.758, 228.495],
    ["M9", 20.558, 228.495],
    ["M9", 92.558, 228.495],
    ["M9", 85.358, 228.495],
    ["M9", 78.158, 228.495],
    ["M9", 150.158, 228.495],
    ["M9", 142.958, 228.495],
    ["M9", 207.758, 228.495],
    ["M9", 200.558, 228.495],
    ["M9", 272.558, 228.495],
    ["M9", 265.358, 228.495],
    ["M9", 258.158, 228.495],
    ["M9", 330.158, 228.495],
    ["M9", 322.958, 228.495],
    ["M9", 387.758, 228.495],
    ["M9", 380.558, 228.495],
    ["M9", 452.558, 228.495],
    ["M9", 445.358, 228.495],
    ["M9", 438.158, 228.495],
    ["M9", 510.158, 228.495],
    ["M9", 502.958, 228.495],
    ["M9", 567.758, 228.495],
    ["M9", 560.558, 228.495],
    ["M9", 632.558, 228.495],
    ["M9", 625.358, 228.495],
    ["M9", 618.158, 228.495],
    ["M9", 63.758, 258.495],
    ["M9", 56.558, 258.495],
    ["M9", 49.358, 258.495],
    ["M9", 121.358, 258.495],
    ["M9", 114.158, 258.495],
    ["M9", 178.958, 258.495],
    ["M9", 171.758, 258.495],
    ["M9", 243.758, 258.495],
    ["M9", 236.558, 258.495],
    ["M9", 229.358, 258.495],
    ["M9", 301.358, 258.495],
    ["M9", 294.158, 258.495],
    ["M9", 358.958, 258.495],
    ["M9", 351.758, 258.495],
    ["M9", 423.758, 258.495],
    ["M9", 416.558, 258.495],
    ["M9", 409.358, 258.495],
    ["M9", 481.358, 258.495],
    ["M9", 474.158, 258.495],
    ["M9", 538.958, 258.495],
    ["M9", 531.758, 258.495],
    ["M9", 603.758, 258.495],
    ["M9", 596.558, 258.495],
    ["M9", 589.358, 258.495],
    ["M9", 661.358, 258.495],
    ["M9", 654.158, 258.495],
    ["M9", 27.758, 288.495],
    ["M9", 20.558, 288.495],
    ["M9", 92.558, 288.495],
    ["M9", 85.358, 288.495],
    ["M9", 78.158, 288.495],
    ["M9", 150.158, 288.495],
    ["M9", 142.958, 288.495],
    ["M9", 207.758, 288.495],
    ["M9", 200.558, 288.495],
    ["M9", 272.558, 288.495],
    ["M9", 265.358, 288.495],
    ["M9", 258.158, 288.495],
    ["M9", 330.158, 288.495],
    ["M9", 322.958, 288.495],
    ["M9", 387.758, 288.495],
    ["M9", 380.558, 288.495],
    ["M9", 452.558, 288.495],
    ["M9", 445.358, 288.495],
    ["M9", 438.158, 288.495],
    ["M9", 510.158, 288.495],
    ["M9", 502.958, 288.495],
    ["M9", 567.758, 288.495],
    ["M9", 560.558, 288.495],
    ["M9", 632.558, 288.495],
    ["M9", 625.358, 288.495],
    ["M9", 618.158, 288.495],
]
