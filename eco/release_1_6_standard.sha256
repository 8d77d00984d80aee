# Release 1.6, the standard product's ECO: its hand-off views
5f22bd53e2d782c287d1a2b7f2e6d3606f63832155655751f0c844fa06173772  aracari_lzc.gds
6529bd7305669dde0352450a40cc3a5d806484b06895757188c94de704e3fb37  aracari_lzc.lef
501ef33a799ed483d5cfda26d62441a7c3ccc8d8264a541f238466d44261411d  aracari_lzc_slow.lib
3285c2042a2e9e760008640a45a767567680f7b0be6673cf81c1d8f45f99bec4  aracari_lzc_fast.lib
0187809b1e9b75efa3902cf9dfc4c03b3ae2a303930d4830a13e3931648b5d0c  aracari_lzc.v
9472acbed93d55921c382809a204e3889a820ef38fb7e746d8a9a1ea5b4998b8  aracari_lzc.spef
797df6abd6c2057aff282c081f692f3cd99d19a76d605e25b2fa8270dca2e74e  aracari_lzc.func.slow.sdc
d64f14f0eb8a590a679ce445177d992f23ca6b213f7a5215d18f29e4894198fa  aracari_lzc.func.fast.sdc
2110133359f979b7dd74cbd46ee21d2ae6964da287648f1d156929364b1f6972  aracari_lzc.shift.slow.sdc
e048c67eb4df66b744e4599ccf7e679524884708d39873784a7d5ec450fe2ecb  aracari_lzc.shift.fast.sdc
a58383e6d6492633a94bc13a1e5ba80c1f6dd4b2829ebd5d4a0be9b64e3dc25e  aracari_lzc.power.rpt
