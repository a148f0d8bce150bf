instance	pin	net	kind
u_ctrl.u_ahb.ahb_error$_DFFE_PP_	CLK	hclk	new
u_ctrl.u_ahb.ahb_error$_DFFE_PP_	D	_11815_	new
u_ctrl.u_ahb.ahb_hrdata[0]$_DFFE_PP_	D	_10252_	changed
u_ctrl.u_ahb.ahb_hrdata[1]$_DFFE_PP_	D	_10255_	changed
u_ctrl.u_ahb.ahb_hrdata[5]$_DFFE_PP_	D	_10269_	changed
