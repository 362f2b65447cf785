# vsma hand-off views
commit dd39a4c4c0f6d462d94eb26af35f7e75fc5fa8ea
run signoff-dd39a4c
time 2026-12-26T15:55:10Z in the SPEF headers, 0 in the GDS
# file corner sha256
vsma.gds - 799c1d032bc31fd10711136c6796f25fa2bce03cca241d9f468a9a3a649278a0
vsma.lef - 000894074da00ad1fb97073330897308ef452623347a672c8eecafb1c51bba70
vsma.v - c4c0b8b1b256be252fb2f5646864dd0e9375a2afbb5ef020b3389b68c3862384
vsma_FF.lib FF 4e026aedd9ddf835ac55cf249650799ceec05097203ceb16369f7292ffbfffc4
vsma_FF.spef FF 0fa81abfc5fd7e8559beed50a749e16acd43700ddc63c4d093df862b37b955a1
vsma_SS.lib SS 32116004d2870e40e2cf2d2ad47824baef372389ce642147b1f3e5a92fd2e9b9
vsma_SS.spef SS 0fa81abfc5fd7e8559beed50a749e16acd43700ddc63c4d093df862b37b955a1
vsma_TT.lib TT 6e91e6613c0228b5f3b2bd77f68015ac13a2be7e7b499da5f564a1e15ee699ba
vsma_TT.spef TT 0fa81abfc5fd7e8559beed50a749e16acd43700ddc63c4d093df862b37b955a1
vsma_capture.sdc - 47ed52e8e7c203dd13c074b455d92030b447867221326961064bbefb6c2cb320
vsma_func.sdc - 6c3ad9f0e36e1d8f07d938cf8ac086ac79879a587b790dcda049bfcd86bffddb
vsma_shift.sdc - ca5190eafb32deb2a0ae3976c362080f272c9a6eb084ea6e54a6d46885ea1d4f
vsma_tile_FF.spef FF e690ec6156dd275d52cb41bee580d5c62084359783f12578b01a2cf00088fd65
vsma_tile_SS.spef SS e690ec6156dd275d52cb41bee580d5c62084359783f12578b01a2cf00088fd65
vsma_tile_TT.spef TT e690ec6156dd275d52cb41bee580d5c62084359783f12578b01a2cf00088fd65
