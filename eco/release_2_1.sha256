# Release 2.1 as released (R32): checksums of the files that release 2.2's ECO
# stage starts from, written by make release-2-1-checksums RELEASED=<R32's grade build folder>.
85faa1acc04ce0b7a43ead0fd302d6779f4671cda9ba05b5735f87a8bba44f83  dmac_top/final/final.def
37eb02927af8b37580606623232e237d6e5b42849c460a4b9cc757c90d2d93e0  dmac_top/final/final.v
ce45ab60fc71a48d5fa894f4984539d73cf313f9562a589ec5c2ec2cf5c392b8  dmac_tile/final/final.def
86e4e4b9cda3f704db114e205933b6c264557e4313d296f1ec1bd8286020449e  dmac_tile/final/final.v
2ad89ff2870d6089cc27c5cd0e13b7212f89f19b81851fccc02931a6237bdc73  dmac_tile/abstract/dmac_tile.lef
a9c4b90f2b6590313e9b5fc6ab22443294e8a5d56eca3d76895c23d77c4b8f66  dmac_tile/abstract/dmac_tile_slow.lib
8280e88880ce8f7b142807bf0337efa921e7d2c53c1d484aa205ae6ace1fed88  dmac_tile/abstract/dmac_tile_typical.lib
ed8a164c37214edf8021e71f819dc3cf3d1851e99dfe2732651cf29888bf6a8e  dmac_tile/abstract/dmac_tile_fast.lib
