"""Bit-exact reference model of the Wadmal-PSE patch segmentation engine."""
