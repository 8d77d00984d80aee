baa60cf26b8f6c898353854ab3a41a09e14e0c275996b5aa4a4d07c07dd599d2  aracari_lzc.gds
ab412f247434451a60bc78fa1924c0cc2cbc542959eb24861a08000505e43d8f  aracari_lzc.lef
75437a9cd6f7cc74e08c8b46d4c7dcf8d220b646d1d40fcd0e28b4c3389ee0ca  aracari_lzc_slow.lib
54795919e8cbd3de414520cd9e7174d44c4e46ff1425fd5b9ffacdd1f0857693  aracari_lzc_fast.lib
bf5076b3b31315e8a897cacb1a162e15b02599d56991e6c8bfc668bb0a485198  aracari_lzc.v
e2864041f6dcb200eec64ca381bae01aafa466a6a4e38431a52f1adfde918649  aracari_lzc.spef
797df6abd6c2057aff282c081f692f3cd99d19a76d605e25b2fa8270dca2e74e  aracari_lzc.func.slow.sdc
d64f14f0eb8a590a679ce445177d992f23ca6b213f7a5215d18f29e4894198fa  aracari_lzc.func.fast.sdc
2110133359f979b7dd74cbd46ee21d2ae6964da287648f1d156929364b1f6972  aracari_lzc.shift.slow.sdc
e048c67eb4df66b744e4599ccf7e679524884708d39873784a7d5ec450fe2ecb  aracari_lzc.shift.fast.sdc
1774892529f5f3afef2ad2821e76ea46b64f257fda38fead5c1eee187661b8b8  aracari_lzc.power.rpt
