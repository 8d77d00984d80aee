8ced2d80474f493cb0707826f15f449af3e7688d508784cd72e77f0752a5b0ee  aracari_lzc.gds
94bb0ee5cf10eee039b0b7db92554194b47108bdfd1addfc29be71553fdf1907  aracari_lzc.lef
65c849904c2b1e94fe6fb9ea6d498675e178d7135ea168d3bb51691507dc8c08  aracari_lzc_slow.lib
d91eb73a8a3221314eec8df4c932488b3bf4d33260f2a17e3d7dd289f2590711  aracari_lzc_fast.lib
66d20654e5062372bbac9499e558cbc3c36bd0850a72d6c43ea316fac1e9bc7b  aracari_lzc.v
c2f651236de9f6acf85283ff48270b3c99f1abef5931d03bf5e25b9f8f66bd28  aracari_lzc.spef
2d2fcdcfd8705a53ba35ba65ccf99675fe65b4f18631ab92d6b741a640120bc5  aracari_lzc.func.slow.sdc
010734ce98d9e938211181bdf23a5b53256ef9f8bca51ac4a977850c3f3a024b  aracari_lzc.func.fast.sdc
286a257ea8fef533691d7c99787755f52313edfd1184cea68cb711ca514e0b6c  aracari_lzc.shift.slow.sdc
97aa6c7e78527a1bb49ac255cbc789aff85ddffeca8641434f34092d485b358d  aracari_lzc.shift.fast.sdc
80995fb26ba44f6b34954bbcca8b131de834a8a01fd9e5ab153f1f307060c76d  aracari_lzc.power.rpt
