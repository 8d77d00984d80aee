# Release 1.6, the compact derivative's ECO: its hand-off views
846b8a4e8a33e053ba44580d29c0e5675f969b07a6e0884e8575caa6905f4c08  aracari_lzc.gds
a6d7e61fa7d402b443ee022c7ff7f9b538adeef243ee7428cf1b68dd8ac6f742  aracari_lzc.lef
3e385dfd28eaf0471be7dfe34a43a61e27a2b4adb528250bcf0804345ab9dcab  aracari_lzc_slow.lib
e2da0758e5d591bcacb2aa3b8595d0851122b270fc7b01a24f37f85c542afeaa  aracari_lzc_fast.lib
3186e77354c87314e9c70ab5a9b7bedf6f3027b617a064910b8c8da1e21f64ba  aracari_lzc.v
e82ab6b83495692d444e85f4aa5dcfba41dd70e1c0f310f7515debefe26234fc  aracari_lzc.spef
2d2fcdcfd8705a53ba35ba65ccf99675fe65b4f18631ab92d6b741a640120bc5  aracari_lzc.func.slow.sdc
010734ce98d9e938211181bdf23a5b53256ef9f8bca51ac4a977850c3f3a024b  aracari_lzc.func.fast.sdc
286a257ea8fef533691d7c99787755f52313edfd1184cea68cb711ca514e0b6c  aracari_lzc.shift.slow.sdc
97aa6c7e78527a1bb49ac255cbc789aff85ddffeca8641434f34092d485b358d  aracari_lzc.shift.fast.sdc
55c56070ead3b5932dff70c3ca6135553cfd39512294661819031f6950a311c0  aracari_lzc.power.rpt
