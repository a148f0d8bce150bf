net	old_net	removed_when	added_when
_10252_	_10275_	_10274_ & _10276_ & net25946	-
_10255_	_10279_	-	_10274_ & _10276_ & net25946
_10269_	_10290_	-	_10272_ & ~_04291_
