# vsma hand-off views
commit 0a5254e38b08b05d8b6851bddc9e5a34cc3c8549
run signoff-0a5254e
time 2026-12-26T18:30:02Z in the SPEF headers, 0 in the GDS
# file corner sha256
vsma.gds - 6950dda2be637c4b4e3596a2ee5605760e6b2ebaa62c2b63c046fb0815bc43c6
vsma.lef - 000894074da00ad1fb97073330897308ef452623347a672c8eecafb1c51bba70
vsma.v - 89fc68397ac6c54f31d8936e222e075fdba93a97582f01f342e434a0bdc639a8
vsma_FF.lib FF 42fd73be7b55c88b6d2ebbcbf851bf51aa0e4f64a1a3ed4bcb033e9c1b8885e8
vsma_FF.spef FF d1d87ca15f4da78c55435bed846efb2f0edd42454deb8f8918a56cee4084d4b6
vsma_SS.lib SS 8646016931509ef93833a51387cdefdbab9799f70edb21b506587574fac3f7b0
vsma_SS.spef SS d1d87ca15f4da78c55435bed846efb2f0edd42454deb8f8918a56cee4084d4b6
vsma_TT.lib TT df6a1dc50523ad8dce28c24ff327863bfe00a87627484fd7c24634097de71c8c
vsma_TT.spef TT d1d87ca15f4da78c55435bed846efb2f0edd42454deb8f8918a56cee4084d4b6
vsma_capture.sdc - 47ed52e8e7c203dd13c074b455d92030b447867221326961064bbefb6c2cb320
vsma_func.sdc - 6c3ad9f0e36e1d8f07d938cf8ac086ac79879a587b790dcda049bfcd86bffddb
vsma_shift.sdc - ca5190eafb32deb2a0ae3976c362080f272c9a6eb084ea6e54a6d46885ea1d4f
vsma_tile_FF.spef FF aed3a20b7679fddb3c507f85e18835a2d80b5eb81c8691d72b468667053d2048
vsma_tile_SS.spef SS aed3a20b7679fddb3c507f85e18835a2d80b5eb81c8691d72b468667053d2048
vsma_tile_TT.spef TT aed3a20b7679fddb3c507f85e18835a2d80b5eb81c8691d72b468667053d2048
