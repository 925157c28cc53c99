0,/\.VDD(VDD)/s//.VDD(VSS)/
