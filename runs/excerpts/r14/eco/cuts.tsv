cone_net	kind	base_nets
_04291_	new	u_ctrl.u_ahb.ahb_error$_DFFE_PP_/QN
_10164_	base	_10194_
_10167_	base	_07529_
_10168_	base	_10196_
_10243_	base	_10266_
_10248_	base	_10271_
_11574_	base	_11601_
_11812_	base	_11863_
ahb_hwdata[5]	base	ahb_hwdata[5] net5883
base:_10272_	base	_10272_
base:_10274_	base	_10274_
base:_10275_	base	_10275_
base:_10276_	base	_10276_
base:_10279_	base	_10279_
base:_10290_	base	_10290_
base:net25946	base	_10192_ net25946
hclk	base	hclk clknet_0_hclk clknet_leaf_0_hclk clknet_leaf_1_hclk clknet_leaf_2_hclk clknet_leaf_3_hclk clknet_leaf_4_hclk clknet_leaf_5_hclk
