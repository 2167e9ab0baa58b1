# M6 resistance of the estimate doubled, which the correlation check must report
set_layer_rc -layer M6 -resistance 2.37238E-02 -capacitance 1.76146E-01
