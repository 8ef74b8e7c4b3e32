# PPM receiver reference model
