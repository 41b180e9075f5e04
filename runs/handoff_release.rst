===========================
Hand-off views of releases
===========================

1 Release 1.0
=============

The list below is the ``SHA256SUMS`` file that ``make handoff`` (``flow/handoff.mk``) wrote into
``build/handoff`` on the release build at commit f39b7c8 (Sign-off report excerpts, sections 7 and 8),
copied here unchanged in the literal block. It lets a later build be compared with the views that were
handed over: ``cd build/handoff && sha256sum -c`` on a copy of the block's lines. The hand-off notes
(``README.rst`` of the hand-off) name the commit they were built from, so their checksum changes with it;
the other views depend only on the RTL, constraints and layout scripts.

::

    4f5797e11dc720cf3aeb7f7d71113a49328e10fdac468c635cfb8fca5e4c1888  ./README.rst
    1066dff39fdf018a046c448a562c9845b732f70e8dc5ef7de7e34ff32950a144  ./bank_map.csv
    f3f9a6ad2d5b15948579bfad418394266ee3f3e2795b78e1493301ca591f4912  ./size.rpt
    01dd13c17d61550d6f27b6ed376836815e8c634dda05f0300b694311d577174b  ./tfm_slice/tfm_slice.FF.lib
    89bc8bc47f3c694a6e801a7380dcccf8b22eea960e388ebb4d3258bb43092a31  ./tfm_slice/tfm_slice.SS.lib
    c29dd158c46adaafbfb872b4997a9f25a1a683e2ba52f091626b5f5717765077  ./tfm_slice/tfm_slice.TT.lib
    ac954b7f01d3353f9ce6c87e1a230c681c6c9148cf1e1cd5831a5244bc2066f8  ./tfm_slice/tfm_slice.def
    334499827e1a07206940f1e7b1c8292463491d7385ae6098c50255b14dc8a7be  ./tfm_slice/tfm_slice.func.sdc
    0a52391706c9d439d794ee9007054f0009b269a47c6617f6297cca7e1fddfc5d  ./tfm_slice/tfm_slice.gds
    156fee7d068d332e0706a242d1a0dea81fbd9d3227bf622363f57cc592d7a58b  ./tfm_slice/tfm_slice.lef
    714c38a19bd8d3e3a42c23f5f33cd013316a1f9105f45160fa35f46236ae0fc9  ./tfm_slice/tfm_slice.shift.sdc
    f9da7948ec52ab93950ec1492285a654bce9a76772ebf4475f2ed24ce72e7f78  ./tfm_slice/tfm_slice.spef
    4f0f50b7cccd9974a66cb21aebcf37508fefa414eb3da21476febf4eb4afd69f  ./tfm_slice/tfm_slice.v
    29a476d9335d44e0a961eb5c172e06543d3d0091d47d4582cd9b1bd4d5456fda  ./tfm_top/pins.csv
    06b1e8801851f78b486ad0a78f211b1b107fcb3d0d2f817f10bb12883fc1a50c  ./tfm_top/pins.rst
    d26d49c3e900c3ebb807f62f3f54996eb536b326e2a07b03a97db38a99a443a0  ./tfm_top/tfm_top.FF.lib
    7518c64ae0d77470dc88e2ec0e28592ec45c7352fb1455b844e920e666b92249  ./tfm_top/tfm_top.SS.lib
    7688c52302726ae6f8b876b17217e1d0dbccfa06ac1533221fd80d308025176d  ./tfm_top/tfm_top.TT.lib
    bd8f35c83a173a186064cc5d884aa15d11941e778bde4302b93696fb11d81bc8  ./tfm_top/tfm_top.def
    1c415764de37d414f899cf33c0a97a5ca40e3d54e86b2341726eca99cbf2ed70  ./tfm_top/tfm_top.func.sdc
    5a160e21791e66e2787fc80e96f03329fd5ccc59f2e6fbcee23a26cfeb728fa8  ./tfm_top/tfm_top.gds
    8d145c83f522a42f6af2c4504ad0d041bac4a0865ecd16a9f3b78a748e3701c8  ./tfm_top/tfm_top.lef
    e7218c3c2132141123816959848a055665135a33028ab45cf6654284239eba41  ./tfm_top/tfm_top.shift.sdc
    0ace634e5255e7a3ae6ec7385fe5d2da26ec51456f686583bb8129c4c826b828  ./tfm_top/tfm_top.spef
    ae7f317cdd510a46f9d7cb09d4cfa7169d4b1aa184c6e1d9809d55434102b074  ./tfm_top/tfm_top.v

2 Release 1.1
=============

The list below is the ``SHA256SUMS`` file that ``make handoff`` wrote into ``build/handoff`` on the release
build of release 1.1, in the checkout at commit 26da00f (Sign-off report excerpts, sections 9 and 10),
copied here unchanged in the literal block. Of the 25 files only the bank map is the same as in release 1.0:
every layout and timing view changed with the layouts, and the SDC of each mode is written from them.

::

    bd2c3da6f98623184b29339c121f37408806ac114a2971145a44ce34af7b8140  ./README.rst
    1066dff39fdf018a046c448a562c9845b732f70e8dc5ef7de7e34ff32950a144  ./bank_map.csv
    6ba483520121ec4f5d40e6538559b6c181cff293b195d41976b9b87bf0656eed  ./size.rpt
    28b63690e72743937b59f75bf7cb14e906634024632b21f940a31ac8459e3301  ./tfm_slice/tfm_slice.FF.lib
    8d8eeebad5996e96a1325008baf9ee92485d2ebbabbf34969e37c4cc747bf01f  ./tfm_slice/tfm_slice.SS.lib
    54fc687d14cd38e0f5ba63b59fc3dc6da6a7fefb274d6b24ad9c49f25a6dda19  ./tfm_slice/tfm_slice.TT.lib
    4ddfc3ae155e2819dfd06a4223b8b28aa82a794a01c65f8804c8815de2725d9a  ./tfm_slice/tfm_slice.def
    822b82b40dc157c2aaead22b2376fe30b9c35c003a8cc9237251629f4269731d  ./tfm_slice/tfm_slice.func.sdc
    c577a5049fe76d679ad266772d1ae3cb26c515a71a76c471573956a2657a0403  ./tfm_slice/tfm_slice.gds
    0d27c4425033fd72aa451b309a9270c4f7753151f26cc40145828f4e5b041cf4  ./tfm_slice/tfm_slice.lef
    3a5a6e9df81cabee18e542f4660a8b1ede30f6d6114ac16cde47b08df126f0a4  ./tfm_slice/tfm_slice.shift.sdc
    e4f9dfaf9b267ffb61fe435bd0e8f4aa6e0328adcc41c8f9ca092c13dce724b6  ./tfm_slice/tfm_slice.spef
    9a7f9be412e229d32e8a92a629c8dd4cc05dcf7c2f2e7f1ec713327ce587973d  ./tfm_slice/tfm_slice.v
    5837b8b67082472d7ebb7583f4b026c13e1b721adddc24523e713fc3e591ebf4  ./tfm_top/pins.csv
    d0ef1461dcb11f0692c56994199080ed3b50adfff487677ba807f4be03c4de6c  ./tfm_top/pins.rst
    7a133426c44b84b9a4472fed05a1bc734620de3e85a6fe37123e20167dec333d  ./tfm_top/tfm_top.FF.lib
    49c3cea8633336b007e02c8f9d301f2f16250b1859d14b5998df6b35a1f24286  ./tfm_top/tfm_top.SS.lib
    f8b9a80bebe1b103d20ff330e313cc63bba285541db2e0b9d9c8ce74f0863e7c  ./tfm_top/tfm_top.TT.lib
    279cc19e981ee0fb1c893caa0eae734ddbe31822d44215ae0e245a68652fb049  ./tfm_top/tfm_top.def
    bd2e6246c0bdf883a16157d0fb345a16068d8f634f853679f5543e1fa7f18b8b  ./tfm_top/tfm_top.func.sdc
    fd7bddaa0fc96f976aa1d57791d438d8d9d0b481374ad76cf7b8eb3847cb4b0c  ./tfm_top/tfm_top.gds
    93203c013889a04f345e41b2065a507803bd89600f026494a6b5eeca250bf3b0  ./tfm_top/tfm_top.lef
    ed7b5dad2304b40950997abff0b90d6b240a3baa536b0f1f9ce2f6081381c45c  ./tfm_top/tfm_top.shift.sdc
    685bdde9f5e26700e34e9f4f43e999f793b8cec90b66a4e7beaec22403bb317c  ./tfm_top/tfm_top.spef
    891db7a7adec3df571e977fab2f311ce525d95a971db31ebcb95ca84fc660470  ./tfm_top/tfm_top.v

3 Release 1.2
=============

The list below is the ``SHA256SUMS`` file that ``make handoff-eco`` wrote into ``build/handoff_eco`` on the
release build of release 1.2, in the checkout at commit 3b2e459 (Sign-off report excerpts, sections 11 and
12), copied here unchanged in the literal block. Against release 1.1 the views changed as follows.

==============  ============================================================================================
Views           Against release 1.1
==============  ============================================================================================
slice           DEF, netlist, SPEF, LEF, Liberty and the SDC of each mode have the same checksums. The GDS
                differs in the date fields of its records alone: record by record, the two files (both
                69,549,100 bytes) differ in 1,128 bytes, all in the BGNLIB record and 187 BGNSTR records
top, kept       LEF, pin table and bank map have the same checksums, since the ECO keeps the pins and slices
top, changed    GDS, DEF, netlist, SPEF, Liberty at SS, TT and FF, and the SDC of each mode
notes           size report (16 more instances) and hand-off notes (they name the commit)
==============  ============================================================================================

::

    2d31e264249f11d0c780fe9665960015e9904d16d698d806b1d23a30b00e4f2b  ./README.rst
    1066dff39fdf018a046c448a562c9845b732f70e8dc5ef7de7e34ff32950a144  ./bank_map.csv
    e31ba6d929ae627025c3461e2adb12cb757663502933f846e8608f4186419eb9  ./size.rpt
    28b63690e72743937b59f75bf7cb14e906634024632b21f940a31ac8459e3301  ./tfm_slice/tfm_slice.FF.lib
    8d8eeebad5996e96a1325008baf9ee92485d2ebbabbf34969e37c4cc747bf01f  ./tfm_slice/tfm_slice.SS.lib
    54fc687d14cd38e0f5ba63b59fc3dc6da6a7fefb274d6b24ad9c49f25a6dda19  ./tfm_slice/tfm_slice.TT.lib
    4ddfc3ae155e2819dfd06a4223b8b28aa82a794a01c65f8804c8815de2725d9a  ./tfm_slice/tfm_slice.def
    822b82b40dc157c2aaead22b2376fe30b9c35c003a8cc9237251629f4269731d  ./tfm_slice/tfm_slice.func.sdc
    4436f50913497dbfb1a23e31b0a9e3ad16694727cffbd17b3d248471f29483f5  ./tfm_slice/tfm_slice.gds
    0d27c4425033fd72aa451b309a9270c4f7753151f26cc40145828f4e5b041cf4  ./tfm_slice/tfm_slice.lef
    3a5a6e9df81cabee18e542f4660a8b1ede30f6d6114ac16cde47b08df126f0a4  ./tfm_slice/tfm_slice.shift.sdc
    e4f9dfaf9b267ffb61fe435bd0e8f4aa6e0328adcc41c8f9ca092c13dce724b6  ./tfm_slice/tfm_slice.spef
    9a7f9be412e229d32e8a92a629c8dd4cc05dcf7c2f2e7f1ec713327ce587973d  ./tfm_slice/tfm_slice.v
    5837b8b67082472d7ebb7583f4b026c13e1b721adddc24523e713fc3e591ebf4  ./tfm_top/pins.csv
    d0ef1461dcb11f0692c56994199080ed3b50adfff487677ba807f4be03c4de6c  ./tfm_top/pins.rst
    598592e4a2bbddc432e5745d9bdfc45552a2a88680a6d0684418489b0daa5577  ./tfm_top/tfm_top.FF.lib
    24dbc558197171ac8f42b508f81422e1b34c71c4b05fa1215d73b1e2b9e92d57  ./tfm_top/tfm_top.SS.lib
    9005e888dce81a57d98f05b55f66c436df88d7cee5732e2350df2ec17f297087  ./tfm_top/tfm_top.TT.lib
    9f030f90f594b51d21d49c7e7697b9d8dedb18b2c778366a41d0ae5538cfe833  ./tfm_top/tfm_top.def
    adb0ae9f3a79acfb7935d25a660225b658a64e2908f218246172b1f382f454e5  ./tfm_top/tfm_top.func.sdc
    d4e5e09b7cb581c934aab5df2d920e37f8dffcf361c40d1f28492d960611ba65  ./tfm_top/tfm_top.gds
    93203c013889a04f345e41b2065a507803bd89600f026494a6b5eeca250bf3b0  ./tfm_top/tfm_top.lef
    1365ebb984fb3d8848981109a25a6e958540daf3e801ad75848e72fc7fa7a40c  ./tfm_top/tfm_top.shift.sdc
    ff463c1ea05508eaa37736fb8a92681923964d859db62a11cc2b6c248e94abde  ./tfm_top/tfm_top.spef
    d9ecec4222ccd0fea3606bf59f1ff24cf7f5b67793faf43e4e96c85f0e2e4971  ./tfm_top/tfm_top.v

4 Release 1.3
=============

The list below is the ``SHA256SUMS`` file that ``make handoff`` wrote into ``build/handoff`` on the release
build of release 1.3, in the checkout at commit e2d589f (Sign-off report excerpts, sections 13 and 14),
copied here unchanged in the literal block. Both levels were laid out again, so every layout view changed
against release 1.2, as the table below gives.

==============  ============================================================================================
Views           Against release 1.2
==============  ============================================================================================
slice           GDS, DEF, netlist, SPEF, LEF, Liberty at SS, TT and FF, and the SDC of each mode changed.
                The LEF's 279 pins have the same shapes and places; its obstructions follow the new routing
top, pins       Every signal pin has release 1.1's place and layer (``pins.rst`` has the same checksum).
                In ``pins.csv`` two south M7 pins read 0.035 um against 0.034, and in the LEF 42 M7 pins
                are 70 nm long against 69 nm, with their die-edge ends in the same place
top, changed    GDS, DEF, netlist, SPEF, LEF obstructions, Liberty at SS, TT and FF, and the SDC of each
                mode
kept            bank map
new             ``tfm_slice.spares.csv``, ``tfm_top.spares.csv`` and ``tfm_top.revision.csv``
notes           size report (spares counted apart) and hand-off notes (they name the commit)
==============  ============================================================================================

::

    ece9d97bbf61f544800dec5815cd8b0ca8b651919edd53f34a783ac27c4f918c  ./README.rst
    1066dff39fdf018a046c448a562c9845b732f70e8dc5ef7de7e34ff32950a144  ./bank_map.csv
    9c1ed989bcde2b1b908a7181a9673db25b0f93173f4227a2fdfeca96520f5f5d  ./size.rpt
    1c254a30f9e00bfefe5519782cb0745d8a4588a6a67e6e9be5942c81a8dca357  ./tfm_slice/tfm_slice.FF.lib
    77f2beda0089115915217ad2edd1c075945553991d8975c13d47fde3bef3d96f  ./tfm_slice/tfm_slice.SS.lib
    655fa3d2dcf5b9e192db8d8be0a02e9900e56d2112fc84facd3973bfe448b47f  ./tfm_slice/tfm_slice.TT.lib
    e435c7d991e72497b401a1cd8144a7c279de1b41a47ea7229ff5f2597dd8c393  ./tfm_slice/tfm_slice.def
    6b84a60b5f3f7d5e5a8cd9babac2b3bc34f3ae894ca922cec75ace1fe1885e11  ./tfm_slice/tfm_slice.func.sdc
    fdd655be5064d4edefd4704ddf6333cfc84bebb9d2c4a577c115bb7614d813f8  ./tfm_slice/tfm_slice.gds
    3db492790aacdbd99953d36d9ff8b680f6d58381779cbfc270139ed71b3fbfbe  ./tfm_slice/tfm_slice.lef
    b30b5c70ec342086599149b988c31a3ea475776a6462b88c0e8a8e32a2085113  ./tfm_slice/tfm_slice.shift.sdc
    0428ee0734c4dd3a8a7d1ee3c8d030b9c9e18ca4e73488c58241144f2f01bbf0  ./tfm_slice/tfm_slice.spares.csv
    adcceb526ad7f173caba39e475743d0ee6349b001250160422d564a8790851ed  ./tfm_slice/tfm_slice.spef
    ddeef3e19acdf8605a56be4ccd2525d8eec772bc7737a87b8d4b301f9246cd69  ./tfm_slice/tfm_slice.v
    ae463cf7e460115a5efbf67da0bfb15e3cb5c652a0478d4c704d2ba74c1c6981  ./tfm_top/pins.csv
    d0ef1461dcb11f0692c56994199080ed3b50adfff487677ba807f4be03c4de6c  ./tfm_top/pins.rst
    659313a4d1f246978bfc1b3796b265fb7f41566b8115db63b5817f21a8c938c6  ./tfm_top/tfm_top.FF.lib
    5e1b32f80f4b18cf09aadeec5d21a6123723e0fe6852c81abddb5adf956746b1  ./tfm_top/tfm_top.SS.lib
    728bf0befbc00ca4bfc7efe06df33628bd061c3f38ce6fac6d8bc53d0e4dbbd5  ./tfm_top/tfm_top.TT.lib
    3921e5dc4af1adfcf0987482d5f0624f93df768c23d645433d47cefe86ac380f  ./tfm_top/tfm_top.def
    c0a49883db20711153b8181d1707ebd5e5396863b93ce0237e9f0004f1056f1c  ./tfm_top/tfm_top.func.sdc
    fd5d993b7cbb5064b9fede07a484d4313b6f42d806ae1beba271bc09f4d59e01  ./tfm_top/tfm_top.gds
    af82d70777b459c60b99b7fbaa6f3ab4b51b8995d495ff5dd790db01e325ea5c  ./tfm_top/tfm_top.lef
    0293114c24922b7daeb2f8a9e021afb74bf60330d0cc7f14219a5358b02b5689  ./tfm_top/tfm_top.revision.csv
    cbd633ba01a4fea61209cc1637cfc942b4d7015fd41cf8e58b6d2db5b16895cb  ./tfm_top/tfm_top.shift.sdc
    49a279fe4008fb22b92debe61d0df76b3cefe6a7494b367340646b472d2b389d  ./tfm_top/tfm_top.spares.csv
    f7bb9a3e47aa635ac3b4ea530624d084ddb144fefb902c25dc498fd086e94773  ./tfm_top/tfm_top.spef
    45ebbf66efcacb99bc2fbff51590ee9c8d9c39c927b70ca67fbac06528b99f45  ./tfm_top/tfm_top.v

5 Release 1.4
=============

The list below is the ``SHA256SUMS`` file that ``make handoff-r03`` wrote into ``build/handoff_r03`` on the
release build of release 1.4 (run ``top M1``), in the checkout at commit 03b1c7c (Sign-off report excerpts,
sections 15 and 16), copied here unchanged in the literal block. Only the top changed. The slice's views
and the bank map, size report and pin table of release 1.3 stand, and the folder holds none of them. The
table sets each file beside release 1.3's (section 4), by the first 16 digits.

==============================  ================  ================  ========
File                            Release 1.3       Release 1.4       Result
==============================  ================  ================  ========
README.rst                      ece9d97bbf61f544  ea194691f3935996  changed
tfm_top/tfm_top.FF.lib          659313a4d1f24697  da3ce98a4127eb6c  changed
tfm_top/tfm_top.SS.lib          5e1b32f80f4b18cf  669feb7bbd86d663  changed
tfm_top/tfm_top.TT.lib          728bf0befbc00ca4  0bb20f865d682ed8  changed
tfm_top/tfm_top.def             3921e5dc4af1adfc  b3a4e654fb19e9e9  changed
tfm_top/tfm_top.func.sdc        c0a49883db207111  243b42681a47c59d  changed
tfm_top/tfm_top.gds             fd5d993b7cbb5064  2c948dbeb69d039a  changed
tfm_top/tfm_top.lef             af82d70777b459c6  5569bc6431c5d12f  changed
tfm_top/tfm_top.mask_list.csv   none              3a8fe181dfc8256a  new
tfm_top/tfm_top.mask_list.rst   none              72811803fdda75b1  new
tfm_top/tfm_top.revision.csv    0293114c24922b7d  9ae5178de67aa906  changed
tfm_top/tfm_top.shift.sdc       cbd633ba01a4fea6  f4ea2c625e500a1b  changed
tfm_top/tfm_top.spares.csv      49a279fe4008fb22  5f1056a8cd878009  changed
tfm_top/tfm_top.spef            f7bb9a3e47aa635a  48f8f1ec9ca3be48  changed
tfm_top/tfm_top.v               45ebbf66efcacb99  43b5cda547795abf  changed
==============================  ================  ================  ========

The LEF holds the same 1,669 pins with the same shapes and the same obstructions as release 1.3's. It
differs in the order of its pins alone, with VDD and VSS first, because the changed top's database was
read from its DEF. The DEF, netlist, SPEF and GDS carry the change, and the timing views and mode
constraints were written again from the changed top, so their values were not compared line by line. The
mask list gives the GDS layers that differ (Release 1.4: STATUS[5] by a metal-only change, section 6), and
the spare and revision tables mark the taken spares and bit 0's new driver. A first build of the same
sources at commit 68339b2 wrote the same checksums but for the GDS, whose stream carries its date, and
the README, which names the commit. The changed GDS of this build and of a development build read
335a7db6900c0b6e without their dates; the first build's was not read so.

::

    ea194691f3935996a2875cb7dff1a0dffec9ace80302dd568804b08e82d78034  ./README.rst
    da3ce98a4127eb6cb41dc4da558c283f2d9cac0a8bac11319cb9b5cdb068182f  ./tfm_top/tfm_top.FF.lib
    669feb7bbd86d663b0d4a6dbe609a8cde1feb7480bbf3db3710f9d688fcd1c24  ./tfm_top/tfm_top.SS.lib
    0bb20f865d682ed875e3ba808941fd16eee23ad515b10132ea83acd6946a1b11  ./tfm_top/tfm_top.TT.lib
    b3a4e654fb19e9e9de6fc4bff2e6e9cc12f9561f6e7cd66d99473029fa14ed05  ./tfm_top/tfm_top.def
    243b42681a47c59dc278f36e9c5e2eb569aab0afad68dea40d649fe883cee98b  ./tfm_top/tfm_top.func.sdc
    2c948dbeb69d039a4632014f604cf31c4c119d02322255e96366b39901a17cdb  ./tfm_top/tfm_top.gds
    5569bc6431c5d12f4c08c0d4c0e8768551b8135844ded917aaa21f424223b0fb  ./tfm_top/tfm_top.lef
    3a8fe181dfc8256a9e31b61c248b12e3c57de87d0be3a3021b051a6630f1dd26  ./tfm_top/tfm_top.mask_list.csv
    72811803fdda75b106190316d6cd72e27f5764cc72939e044cd78a26aed0beee  ./tfm_top/tfm_top.mask_list.rst
    9ae5178de67aa906aa02c83506e20a8810cdc95dc0bacce802393c440581030f  ./tfm_top/tfm_top.revision.csv
    f4ea2c625e500a1bde147723d9680e18db094cab498a74b7e2c9e9258960acb5  ./tfm_top/tfm_top.shift.sdc
    5f1056a8cd878009a7459b3ed3c255b4fd0255fd61a744864a32bd963e8b284f  ./tfm_top/tfm_top.spares.csv
    48f8f1ec9ca3be48041fa4a3d3fc7015cd42f1fa7cc8e3a62d42d7117c88c13b  ./tfm_top/tfm_top.spef
    43b5cda547795abf0c4029e6f3f06adee0272ff130c908a7dc6e0cebbc1409c1  ./tfm_top/tfm_top.v

6 Release 1.5
=============

The list below is the ``SHA256SUMS`` file that ``make handoff`` wrote into ``build/handoff`` on the release
build of release 1.5 (runs ``slice K4`` and ``top N5``), in the checkout at commit 406cf61 (Sign-off report
excerpts, sections 17 and 18), copied here unchanged in the literal block. The table sets each file beside
release 1.3's (section 4), by the first 16 digits.

==============================  ================  ================  ========
File                            Release 1.3       Release 1.5       Result
==============================  ================  ================  ========
README.rst                      ece9d97bbf61f544  8e6e2b0bb3a8f7e7  changed
bank_map.csv                    1066dff39fdf018a  1066dff39fdf018a  equal
size.rpt                        9c1ed989bcde2b1b  558862300236167a  changed
tfm_slice/tfm_slice.FF.lib      1c254a30f9e00bfe  1c254a30f9e00bfe  equal
tfm_slice/tfm_slice.SS.lib      77f2beda00891159  77f2beda00891159  equal
tfm_slice/tfm_slice.TT.lib      655fa3d2dcf5b9e1  655fa3d2dcf5b9e1  equal
tfm_slice/tfm_slice.def         e435c7d991e72497  e435c7d991e72497  equal
tfm_slice/tfm_slice.func.sdc    6b84a60b5f3f7d5e  6b84a60b5f3f7d5e  equal
tfm_slice/tfm_slice.gds         fdd655be5064d4ed  01781d1774b0a0ce  changed
tfm_slice/tfm_slice.lef         3db492790aacdbd9  3db492790aacdbd9  equal
tfm_slice/tfm_slice.shift.sdc   b30b5c70ec342086  b30b5c70ec342086  equal
tfm_slice/tfm_slice.spares.csv  0428ee0734c4dd3a  0428ee0734c4dd3a  equal
tfm_slice/tfm_slice.spef        adcceb526ad7f173  adcceb526ad7f173  equal
tfm_slice/tfm_slice.v           ddeef3e19acdf860  ddeef3e19acdf860  equal
tfm_top/pins.csv                ae463cf7e460115a  ae463cf7e460115a  equal
tfm_top/pins.rst                d0ef1461dcb11f06  d0ef1461dcb11f06  equal
tfm_top/tfm_top.FF.lib          659313a4d1f24697  001146dd9bd23833  changed
tfm_top/tfm_top.SS.lib          5e1b32f80f4b18cf  0cc7c16074b82d61  changed
tfm_top/tfm_top.TT.lib          728bf0befbc00ca4  d40da0708b9d648a  changed
tfm_top/tfm_top.def             3921e5dc4af1adfc  153925b810ec582b  changed
tfm_top/tfm_top.func.sdc        c0a49883db207111  90638477499bf087  changed
tfm_top/tfm_top.gds             fd5d993b7cbb5064  d222d982ec53f3bd  changed
tfm_top/tfm_top.lef             af82d70777b459c6  a85085ed42960572  changed
tfm_top/tfm_top.revision.csv    0293114c24922b7d  0c2f6d39ef9b4288  changed
tfm_top/tfm_top.shift.sdc       cbd633ba01a4fea6  170cc9feaadee638  changed
tfm_top/tfm_top.spares.csv      49a279fe4008fb22  b8d6c9d50e63ef7a  changed
tfm_top/tfm_top.spef            f7bb9a3e47aa635a  7ae617c4f46b1ccb  changed
tfm_top/tfm_top.v               45ebbf66efcacb99  5ded1d1c3d4d4fe7  changed
==============================  ================  ================  ========

The slice's views equal release 1.3's but for its GDS, and the bank map and the top's pin table are kept.
The slice's GDS and the top's GDS of this build and of a development build of the same sources read
c5de1cf7327a3f59 and 437af6cfdc7e0c8b without their dates, so a GDS of the same layout differs from build
to build in its dates alone; release 1.3's slice GDS was not read so. Every other view of the top was written
again from its new layout, and the hand-off notes and size report name the commit and the new counts.

::

    8e6e2b0bb3a8f7e7dfdc46566aa94aab9a2d1176baadd145bdcd0577506fbe4d  ./README.rst
    1066dff39fdf018a046c448a562c9845b732f70e8dc5ef7de7e34ff32950a144  ./bank_map.csv
    558862300236167a4f548b5806285d10cc521c026de5456e8a5f3ae0cf248b5d  ./size.rpt
    1c254a30f9e00bfefe5519782cb0745d8a4588a6a67e6e9be5942c81a8dca357  ./tfm_slice/tfm_slice.FF.lib
    77f2beda0089115915217ad2edd1c075945553991d8975c13d47fde3bef3d96f  ./tfm_slice/tfm_slice.SS.lib
    655fa3d2dcf5b9e192db8d8be0a02e9900e56d2112fc84facd3973bfe448b47f  ./tfm_slice/tfm_slice.TT.lib
    e435c7d991e72497b401a1cd8144a7c279de1b41a47ea7229ff5f2597dd8c393  ./tfm_slice/tfm_slice.def
    6b84a60b5f3f7d5e5a8cd9babac2b3bc34f3ae894ca922cec75ace1fe1885e11  ./tfm_slice/tfm_slice.func.sdc
    01781d1774b0a0ce1afa21e623927338054925bda252406bb049208686d8664f  ./tfm_slice/tfm_slice.gds
    3db492790aacdbd99953d36d9ff8b680f6d58381779cbfc270139ed71b3fbfbe  ./tfm_slice/tfm_slice.lef
    b30b5c70ec342086599149b988c31a3ea475776a6462b88c0e8a8e32a2085113  ./tfm_slice/tfm_slice.shift.sdc
    0428ee0734c4dd3a8a7d1ee3c8d030b9c9e18ca4e73488c58241144f2f01bbf0  ./tfm_slice/tfm_slice.spares.csv
    adcceb526ad7f173caba39e475743d0ee6349b001250160422d564a8790851ed  ./tfm_slice/tfm_slice.spef
    ddeef3e19acdf8605a56be4ccd2525d8eec772bc7737a87b8d4b301f9246cd69  ./tfm_slice/tfm_slice.v
    ae463cf7e460115a5efbf67da0bfb15e3cb5c652a0478d4c704d2ba74c1c6981  ./tfm_top/pins.csv
    d0ef1461dcb11f0692c56994199080ed3b50adfff487677ba807f4be03c4de6c  ./tfm_top/pins.rst
    001146dd9bd23833241cdb276130013be9bdcea6c305093bc2f0756b73d09bf1  ./tfm_top/tfm_top.FF.lib
    0cc7c16074b82d61bb954246602e127fdbca2dfc14c0983e63353a701cc52620  ./tfm_top/tfm_top.SS.lib
    d40da0708b9d648a8779ec7324dc591c771e062de6c02ad02641fa3cff3763e6  ./tfm_top/tfm_top.TT.lib
    153925b810ec582b969ce0ee3db4d9f92348c821efb6b67ae3fc0283504f356d  ./tfm_top/tfm_top.def
    90638477499bf087a9a676d18680e9af76e26cda760c489fc46dceb472ae28b3  ./tfm_top/tfm_top.func.sdc
    d222d982ec53f3bdcdd51867df110fff7c2d99e1d6d21cfddd44030f9404fe0f  ./tfm_top/tfm_top.gds
    a85085ed42960572b272600c948a92b3e42f096d509d160cd7699fb1a6a6077e  ./tfm_top/tfm_top.lef
    0c2f6d39ef9b4288e5678d2512214ab8fe72ee7ea708dbfb1612d3734af005c7  ./tfm_top/tfm_top.revision.csv
    170cc9feaadee63882a8b17598269e6c021f455acf373b09a1930b349653f6df  ./tfm_top/tfm_top.shift.sdc
    b8d6c9d50e63ef7a7585de8a06f6ffd0e8fa7c7ed5571d10ef154c0035cda4e8  ./tfm_top/tfm_top.spares.csv
    7ae617c4f46b1ccbeaf65b92d13d2554e2a051f128eb4240b467fbc5b4accd64  ./tfm_top/tfm_top.spef
    5ded1d1c3d4d4fe7faddd3ce483772377a59a7bdafb22383ccf94c018461c1ca  ./tfm_top/tfm_top.v
