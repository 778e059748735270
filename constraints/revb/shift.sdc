# every port keeps a quarter of the shift period in revision b
source constraints/shift.sdc
