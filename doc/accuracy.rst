Solver accuracy
===============

Every RE is solved with one residual step and two CG iterations in the fixed-point arithmetic of the interface specification, warm-started from the same chain's previous subcarrier. This page compares that solution with the exact MMSE solution and with the transmitted symbols. The figures come from the bit-exact model and were produced by

.. code-block:: text

   python3 model/accuracy.py

Channel model
-------------

Each PRB has its own channel from 8 layers to 64 antennas, with independent complex Gaussian entries, layer gains spread uniformly over 3 dB and white noise at each antenna. The SNR in a case's name is the SNR at one antenna per layer, so the noise variance is 10^(-SNR/10). The correlated cases give the layers an exponential correlation of 0.7 between neighbours. Each layer carries QPSK or 16QAM. The Gram matrix H^H H + sigma^2 I and the matched-filter vectors H^H y are scaled together so that the mean active diagonal is 1.5, then rounded to Q3.12. The 4-layer cases transmit on layers 0 to 3 only and configure n = 4. Each case runs 24 PRBs of one group with S = 4, which is 1,152 REs in 48 warm-started chains.

The exact solution is the double-precision solution of the unrounded system. The float CG reference runs the same recursion, with the same warm starts, in double precision. The EVM of an estimate against a reference is 10 log10(sum |x - x_ref|^2 / sum |x_ref|^2) over the active layers of every RE, in dB. The columns headed x0 = 0 solve every RE from a zero start instead.

Results
-------

===========================  =================  ==============  ===============  =============  =============  ==============
case                         fixed vs float CG  fixed vs exact  x0 = 0 vs exact  exact vs sent  fixed vs sent  x0 = 0 vs sent
===========================  =================  ==============  ===============  =============  =============  ==============
4 layers, -6 dB              -71.9              -23.3           -25.9            -12.1          -11.8          -12.0
4 layers, 15 dB              -72.0              -21.5           -24.0            -32.5          -21.1          -23.4
8 layers, -6 dB              -70.8              -16.7           -19.1            -11.8          -10.6          -11.1
8 layers, 15 dB              -71.0              -16.2           -18.4            -32.4          -16.1          -18.3
8 layers, correlated, -6 dB  -35.0              -4.8            -5.9             -8.3           -3.7           -4.4
8 layers, correlated, 15 dB  -24.6              -4.1            -4.9             -28.2          -4.0           -4.9
===========================  =================  ==============  ===============  =============  =============  ==============

The number format is not what limits accuracy. On uncorrelated channels the fixed-point solution differs from the same recursion in double precision by about -71 dB. On the correlated channel the difference grows to -25 to -35 dB, still far below the iteration error. That system is worse conditioned, so rounding weighs more and is carried along each chain by the warm start, and r or p saturates at the edge of Q3.12 in about 1% of the REs.

The error against the exact solution is set by the two iterations. With 4 layers it stays more than 20 dB below the signal, and at -6 dB the output is about as close to the transmitted symbols as the exact solution is. With 8 layers the iteration error is about -16 dB, so at 15 dB the output reaches -16.1 dB where the exact solution reaches -32.4 dB. Two iterations do not resolve a correlated 8-layer channel (about -4 dB).

Against the exact solution the warm start is 0.8 to 2.6 dB worse than a zero start in every case. The previous subcarrier carries independent data, so its solution is on average further from the RE's solution than zero is.

Note that these cases measure the arithmetic and the iteration count only. They do not cover channel estimation, interference whitening or the SINR codes.
