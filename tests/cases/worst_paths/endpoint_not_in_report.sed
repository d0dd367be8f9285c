/^end$/i slack\tmin\thold\t0\t-0.010000\tu_case.unreported$_DFF_P_/D\tu_case.launch$_DFF_P_/QN
